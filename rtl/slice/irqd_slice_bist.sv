// ============================================================================
// irqd_slice_bist.sv : march element sequencer for the slice collars
// ============================================================================

module irqd_slice_bist
  import irqd_pkg::*;
  import irqd_slice_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  // BIST port
  input  logic       bist_valid,
  input  logic [2:0] bist_op,
  input  logic [1:0] bist_select,
  input  logic       bist_background,
  output logic       bist_fail,
  output logic       bist_last,

  // Mode
  output logic       bist_mode,
  output logic       bist_exit,

  // Collars
  output logic [3:0] collar_ce,
  output logic       collar_write,
  output logic [7:0] collar_address,
  output logic       collar_data,
  output logic [3:0] collar_compare,
  output logic       collar_expect,
  input  logic [3:0] collar_fail
);

  // --------------------------------------------------------------------------
  // Element registers, loaded straight from the port
  // --------------------------------------------------------------------------
  logic       running;
  logic [2:0] op;
  logic [1:0] select;
  logic       background;
  logic [7:0] address;
  logic       second_phase;

  function automatic logic [7:0] top_address(logic [1:0] macro);
    logic [7:0] result;
    case (macro)
      BIST_SELECT_PENDING: result = 8'(PENDING_WORDS - 1);
      BIST_SELECT_MIRROR:  result = 8'(MIRROR_WORDS - 1);
      BIST_SELECT_SUMMARY: result = 8'(SUMMARY_WORDS - 1);
      default:             result = 8'(PRIVATE_DEPTH - 1);
    endcase
    return result;
  endfunction

  logic       has_read;
  logic       has_write;
  logic       two_cycles;
  logic       reading;
  logic       word_end;
  logic [7:0] end_address;
  logic       final_word;

  assign has_read    = op[BIST_OP_READ];
  assign has_write   = op[BIST_OP_WRITE];
  assign two_cycles  = has_read && has_write;
  assign reading     = has_read && !second_phase;
  assign word_end    = !two_cycles || second_phase;
  assign end_address = op[BIST_OP_DESCENDING] ? 8'd0 : top_address(select);
  assign final_word  = address == end_address;

  // The exit keeps the collars on the BIST side for one more cycle, so the
  // sweep starts in the same edge as the mode ends.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_mode    <= 1'b0;
      bist_exit    <= 1'b0;
      running      <= 1'b0;
      op           <= '0;
      select       <= '0;
      background   <= 1'b0;
      address      <= '0;
      second_phase <= 1'b0;
    end else begin
      bist_exit <= 1'b0;
      if (bist_exit)
        bist_mode <= 1'b0;
      if (bist_valid && bist_op == BIST_OP_EXIT) begin
        bist_exit <= bist_mode;
        running   <= 1'b0;
      end else if (bist_valid) begin
        bist_mode    <= 1'b1;
        running      <= 1'b1;
        op           <= bist_op;
        select       <= bist_select;
        background   <= bist_background;
        address      <= bist_op[BIST_OP_DESCENDING] ? top_address(bist_select) : 8'd0;
        second_phase <= 1'b0;
      end else if (running) begin
        if (word_end) begin
          second_phase <= 1'b0;
          if (final_word)
            running <= 1'b0;
          else if (op[BIST_OP_DESCENDING])
            address <= address - 1'b1;
          else
            address <= address + 1'b1;
        end else begin
          second_phase <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Collar controls
  // --------------------------------------------------------------------------
  always_comb begin
    for (int m = 0; m < 4; m++)
      collar_ce[m] = running && select == 2'(m);
  end

  assign collar_write   = running && !reading && has_write;
  assign collar_address = address;
  assign collar_data    = two_cycles ? !background : background;
  assign collar_expect  = background;

  // --------------------------------------------------------------------------
  // Result pipeline
  // --------------------------------------------------------------------------
  // Read in cycle 1, compare in cycle 2, the wrapper's fail register in
  // cycle 3 and the output register in cycle 4 after bist_valid.
  logic       compare_next;
  logic       last_first;
  logic       last_second;
  logic [1:0] compare_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_next   <= 1'b0;
      compare_select <= '0;
      last_first     <= 1'b0;
      last_second    <= 1'b0;
      bist_fail      <= 1'b0;
      bist_last      <= 1'b0;
    end else begin
      compare_next   <= running && reading;
      compare_select <= select;
      last_first     <= running && !second_phase && final_word;
      last_second    <= last_first;
      bist_fail      <= collar_fail[compare_select];
      bist_last      <= last_second;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++)
      collar_compare[m] = compare_next && compare_select == 2'(m);
  end

endmodule
