// ============================================================================
// irqd_slice_sweep.sv : initialization sweep after reset and BIST
// ============================================================================

module irqd_slice_sweep
  import irqd_slice_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       bist_exit,
  output logic       sweep_active,
  output logic [7:0] sweep_address,
  output logic       sweep_done,
  output logic       first_credits
);

  logic after_reset;
  logic last_word;

  assign last_word = sweep_address == 8'(SWEEP_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
      after_reset   <= 1'b1;
      sweep_done    <= 1'b0;
      first_credits <= 1'b0;
    end else begin
      sweep_done    <= 1'b0;
      first_credits <= 1'b0;
      if (bist_exit) begin
        sweep_active  <= 1'b1;
        sweep_address <= '0;
        after_reset   <= 1'b0;
      end else if (sweep_active) begin
        sweep_address <= sweep_address + 1'b1;
        if (last_word) begin
          sweep_active  <= 1'b0;
          sweep_done    <= 1'b1;
          first_credits <= after_reset;
        end
      end
    end
  end

endmodule
