// ============================================================================
// irqd_init_sweep.sv : table initialization after reset and BIST
// ============================================================================

module irqd_init_sweep
  import irqd_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bist_begin,
  input  logic        bist_end,
  input  logic        bist_busy,

  output logic        sweep_active,
  output logic [10:0] sweep_address,
  output logic        init_done,
  output logic        ingress_open,
  output logic        main_ready
);

  // ingress_open rises with the first sweep after reset and stays up through
  // BIST. It also releases the slices from reset.
  //
  // A run started during the sweep after reset waits for that sweep to end
  // before its march. run_pending keeps init_done low at that sweep's end, so
  // that init_done rises only with the sweep after the run.
  logic run_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
      init_done     <= 1'b0;
      ingress_open  <= 1'b0;
      main_ready    <= 1'b0;
      run_pending   <= 1'b0;
    end else begin
      main_ready <= init_done & ~sweep_active & ~bist_busy & ~bist_begin;
      if (sweep_active) begin
        sweep_address <= sweep_address + 11'd1;
      end
      if (sweep_active && (sweep_address == 11'(SHARED_IDS - 1))) begin
        sweep_active <= 1'b0;
        init_done    <= ~run_pending;
        ingress_open <= 1'b1;
      end
      if (bist_begin) begin
        init_done   <= 1'b0;
        run_pending <= 1'b1;
      end
      if (bist_end) begin
        sweep_active  <= 1'b1;
        sweep_address <= '0;
        init_done     <= 1'b0;
        run_pending   <= 1'b0;
      end
    end
  end

endmodule
