// ============================================================================
// irqd_bist.sv : March C- controller for all nineteen SRAMs
// ============================================================================

module irqd_bist
  import irqd_pkg::*;
  import irqd_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // Start and quiesce
  input  logic        start_request,
  input  logic        test_start,
  input  logic        paths_idle,
  input  logic        sweep_active,
  output logic        busy,
  output logic        marching,
  output logic        running,
  output logic        begin_pulse,
  output logic        end_pulse,
  output logic        credit_reset,
  output logic        run_done,
  output logic        any_fail,

  // Top collars
  output logic        collar_mode,
  output logic [2:0]  collar_ce,
  output logic        collar_write,
  output logic [10:0] collar_address,
  output logic        collar_data,
  output logic [2:0]  collar_compare,
  output logic        collar_expect,
  input  logic [2:0]  collar_fail,

  // Slice BIST ports, common to the four slices
  output logic        slice_valid,
  output logic [2:0]  slice_op,
  output logic [1:0]  slice_select,
  output logic        slice_background,
  input  logic [3:0]  slice_fail,
  input  logic [3:0]  slice_last,

  // Results
  input  logic [4:0]  result_index,
  output logic [31:0] result_word,
  input  logic [4:0]  test_select,
  output logic        test_done,
  output logic        test_fail,
  output logic [10:0] test_address
);

  // --------------------------------------------------------------------------
  // March C- elements
  // --------------------------------------------------------------------------
  // Each element is {background, descending, write, read}. A word that is
  // read and written gets the complement of the background.
  function automatic logic [3:0] element_of(input logic [2:0] element);
    case (element)
      3'd0:    return 4'b0010;
      3'd1:    return 4'b0011;
      3'd2:    return 4'b1011;
      3'd3:    return 4'b0111;
      3'd4:    return 4'b1111;
      default: return 4'b0001;
    endcase
  endfunction

  function automatic logic [7:0] last_word_of(input logic [1:0] macro);
    case (macro)
      BIST_SELECT_PENDING: return 8'd255;
      BIST_SELECT_MIRROR:  return 8'd63;
      BIST_SELECT_SUMMARY: return 8'd63;
      BIST_SELECT_PRIVATE: return 8'd127;
      default:             return 8'd127;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  // The slices leave BIST only after the top's own sweep, because they must
  // not return receive credits before it ends.
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_QUIESCE,
    STATE_RUN,
    STATE_SWEEP_START,
    STATE_SWEEP,
    STATE_EXIT
  } state_t;

  state_t state;
  logic   test_start_q;
  logic   test_start_previous;
  logic   start;
  logic   top_running;
  logic   top_finished;
  logic   slice_running;
  logic   enter_run;
  logic   march_end;

  assign start     = (state == STATE_IDLE) & (start_request | (test_start_q & ~test_start_previous));
  assign enter_run = (state == STATE_QUIESCE) & paths_idle;
  assign march_end = (state == STATE_RUN) & top_finished & ~slice_running;
  assign busy      = (state != STATE_IDLE);
  assign running   = busy & (state != STATE_QUIESCE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state               <= STATE_IDLE;
      test_start_q        <= 1'b0;
      test_start_previous <= 1'b0;
      begin_pulse         <= 1'b0;
      end_pulse           <= 1'b0;
      credit_reset        <= 1'b0;
      collar_mode         <= 1'b0;
      marching            <= 1'b0;
    end else begin
      marching            <= (state == STATE_QUIESCE) | (state == STATE_RUN);
      test_start_q        <= test_start;
      test_start_previous <= test_start_q;
      begin_pulse         <= start;
      end_pulse           <= march_end;
      credit_reset        <= enter_run;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_QUIESCE;
          end
        end
        STATE_QUIESCE: begin
          if (paths_idle) begin
            state       <= STATE_RUN;
            collar_mode <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (march_end) begin
            state       <= STATE_SWEEP_START;
            collar_mode <= 1'b0;
          end
        end
        STATE_SWEEP_START: begin
          if (sweep_active) begin
            state <= STATE_SWEEP;
          end
        end
        STATE_SWEEP: begin
          if (!sweep_active) begin
            state <= STATE_EXIT;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic [MACROS-1:0] result_done;
  logic [MACROS-1:0] result_fail;
  logic [10:0]             result_address [MACROS];
  logic [MACROS-1:0] record_done;
  logic [MACROS-1:0] record_fail;
  logic [10:0]             record_address [MACROS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_done <= '0;
      result_fail <= '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        result_address[macro] <= '0;
      end
      run_done <= 1'b0;
      any_fail <= 1'b0;
    end else if (start) begin
      result_done <= '0;
      result_fail <= '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        result_address[macro] <= '0;
      end
      run_done <= 1'b0;
      any_fail <= 1'b0;
    end else begin
      result_done <= result_done | record_done;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (record_fail[macro] && !result_fail[macro]) begin
          result_fail[macro]    <= 1'b1;
          result_address[macro] <= record_address[macro];
        end
      end
      if (march_end) begin
        run_done <= 1'b1;
        any_fail <= |result_fail;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Top macros
  // --------------------------------------------------------------------------
  // One address sequence over 2,048 words serves all three collars, and the
  // translation tables take part while the address is below 256.
  logic [2:0]  top_element;
  logic [10:0] top_address;
  logic        top_phase;
  logic [2:0]  top_drain;
  logic [3:0]  top_props;
  logic        top_read_phase;
  logic        top_last;
  logic [10:0] top_first;
  logic [10:0] fail_address [3];

  assign top_props      = element_of(top_element);
  assign top_read_phase = top_props[0] & ~top_phase;
  assign top_last       = top_props[2] ? (top_address == 11'd0) : (top_address == 11'd2047);
  assign top_first      = ((top_element == 3'd2) | (top_element == 3'd3)) ? 11'd2047 : 11'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      top_running     <= 1'b0;
      top_finished    <= 1'b0;
      top_element     <= '0;
      top_address     <= '0;
      top_phase       <= 1'b0;
      top_drain       <= '0;
      collar_ce       <= '0;
      collar_write    <= 1'b0;
      collar_address  <= '0;
      collar_data     <= 1'b0;
      collar_compare  <= '0;
      collar_expect   <= 1'b0;
      fail_address[0] <= '0;
      fail_address[1] <= '0;
      fail_address[2] <= '0;
    end else begin
      collar_ce       <= '0;
      collar_compare  <= '0;
      fail_address[0] <= collar_address;
      fail_address[1] <= fail_address[0];
      fail_address[2] <= fail_address[1];

      if (enter_run) begin
        top_running  <= 1'b1;
        top_finished <= 1'b0;
        top_element  <= '0;
        top_address  <= '0;
        top_phase    <= 1'b0;
      end else if (top_running) begin
        collar_ce      <= {1'b1, {2{top_address[10:8] == 3'd0}}};
        collar_write   <= ~top_read_phase;
        collar_address <= top_address;
        collar_data    <= top_props[0] ? ~top_props[3] : top_props[3];
        collar_compare <= {3{top_read_phase}} & {1'b1, {2{top_address[10:8] == 3'd0}}};
        collar_expect  <= top_props[3];

        if (top_read_phase && top_props[1]) begin
          top_phase <= 1'b1;
        end else begin
          top_phase <= 1'b0;
          if (!top_last) begin
            top_address <= top_props[2] ? top_address - 11'd1 : top_address + 11'd1;
          end else if (top_element == 3'd5) begin
            top_running <= 1'b0;
            top_drain   <= 3'd5;
          end else begin
            top_element <= top_element + 3'd1;
            top_address <= top_first;
          end
        end
      end else if (top_drain != 3'd0) begin
        top_drain <= top_drain - 3'd1;
        if (top_drain == 3'd1) begin
          top_finished <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice macros
  // --------------------------------------------------------------------------
  // All four slices run the same element. The result of word k comes back
  // 4 + s * k cycles after bist_valid at the slice port (s cycles a word),
  // and a cycle later through the input register here.
  logic [1:0] slice_macro;
  logic [2:0] slice_element;
  logic       slice_send;
  logic [2:0] slice_delay;
  logic [7:0] slice_word;
  logic [3:0] slice_props;
  logic [7:0] slice_last_word;
  logic [3:0] slice_fail_q;
  logic [3:0] slice_last_q;
  logic       slice_check;
  logic       slice_word_last;
  logic [7:0] slice_word_address;

  assign slice_props        = element_of(slice_element);
  assign slice_last_word    = last_word_of(slice_macro);
  assign slice_check        = slice_running & ~slice_send & (slice_delay == 3'd0);
  assign slice_word_last    = (slice_word == slice_last_word);
  assign slice_word_address = slice_props[2] ? slice_last_word - slice_word : slice_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_running    <= 1'b0;
      slice_macro      <= '0;
      slice_element    <= '0;
      slice_send       <= 1'b0;
      slice_delay      <= '0;
      slice_word       <= '0;
      slice_fail_q     <= '0;
      slice_last_q     <= '0;
      slice_valid      <= 1'b0;
      slice_op         <= '0;
      slice_select     <= '0;
      slice_background <= 1'b0;
    end else begin
      slice_fail_q <= slice_fail;
      slice_last_q <= slice_last;
      slice_valid  <= 1'b0;

      if (enter_run) begin
        slice_running <= 1'b1;
        slice_macro   <= '0;
        slice_element <= '0;
        slice_send    <= 1'b1;
      end else if (state == STATE_EXIT) begin
        slice_valid      <= 1'b1;
        slice_op         <= BIST_OP_EXIT;
        slice_background <= 1'b0;
      end else if (slice_running && slice_send) begin
        slice_valid      <= 1'b1;
        slice_op         <= slice_props[2:0];
        slice_select     <= slice_macro;
        slice_background <= slice_props[3];
        slice_send       <= 1'b0;
        slice_delay      <= 3'(BIST_SLICE_LATENCY + 1);
        slice_word       <= '0;
      end else if (slice_running && (slice_delay != 3'd0)) begin
        slice_delay <= slice_delay - 3'd1;
      end else if (slice_check) begin
        if (!slice_word_last) begin
          slice_word  <= slice_word + 8'd1;
          slice_delay <= {2'd0, slice_props[0] & slice_props[1]};
        end else if (slice_element != 3'd5) begin
          slice_element <= slice_element + 3'd1;
          slice_send    <= 1'b1;
        end else if (slice_macro != 2'd3) begin
          slice_macro   <= slice_macro + 2'd1;
          slice_element <= '0;
          slice_send    <= 1'b1;
        end else begin
          slice_running <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result recording
  // --------------------------------------------------------------------------
  logic top_done_pulse;

  assign top_done_pulse = ~top_running & (top_drain == 3'd1);

  always_comb begin
    record_done = '0;
    record_fail = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      record_address[macro] = '0;
    end

    for (int macro = 0; macro < BIST_TOP_MACROS; macro++) begin
      record_done[macro]    = top_done_pulse;
      record_fail[macro]    = collar_fail[macro];
      record_address[macro] = fail_address[2];
    end

    // A missing or early bist_last counts as a failure of that word
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (slice_macro == 2'(macro)) begin
          record_done[3 + 4 * slice + macro]    = slice_check & slice_word_last & (slice_element == 3'd5);
          record_fail[3 + 4 * slice + macro]    = slice_check
                                                & ((slice_fail_q[slice] & slice_props[0])
                                                   | (slice_last_q[slice] != slice_word_last));
          record_address[3 + 4 * slice + macro] = {3'd0, slice_word_address};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result views
  // --------------------------------------------------------------------------
  always_comb begin
    result_word = '0;
    if (result_index < 5'(MACROS)) begin
      result_word[0]     = result_done[result_index];
      result_word[1]     = result_fail[result_index];
      result_word[26:16] = result_address[result_index];
    end
  end

  // The select is registered at the test port, so that its decode over all
  // results has a cycle of its own.
  logic [4:0] test_select_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_select_q <= '0;
      test_done     <= 1'b0;
      test_fail     <= 1'b0;
      test_address  <= '0;
    end else begin
      test_select_q <= test_select;
      test_done     <= run_done;
      test_fail     <= 1'b0;
      test_address  <= '0;
      if (test_select_q < 5'(MACROS)) begin
        test_fail    <= result_fail[test_select_q];
        test_address <= result_address[test_select_q];
      end
    end
  end

endmodule
