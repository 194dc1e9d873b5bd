// ============================================================================
// irqd_line_sync.sv : wired line synchronizers and round-robin scan
// ============================================================================

module irqd_line_sync
  import irqd_pkg::*;
  import irqd_top_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         enable,
  input  logic         bist_end,
  input  logic [WIRED_LINES-1:0] wired_irq,

  // ENDED of a wired ID
  input  logic         ended_valid,
  input  logic [7:0]   ended_line,

  // Line event to lookup
  output logic         event_valid,
  output logic [7:0]   event_line,
  output logic [2:0]   event_code,
  input  logic         event_take
);

  // --------------------------------------------------------------------------
  // Synchronizers and change detect
  // --------------------------------------------------------------------------
  logic [WIRED_LINES-1:0] level;
  logic [WIRED_LINES-1:0] level_q;
  logic [WIRED_LINES-1:0] rise_pending;
  logic [WIRED_LINES-1:0] fall_pending;
  logic [WIRED_LINES-1:0] resend_pending;
  logic [WIRED_LINES-1:0] serve_rise;
  logic [WIRED_LINES-1:0] serve_fall;
  logic [WIRED_LINES-1:0] serve_resend;
  logic [WIRED_LINES-1:0] resend_request;

  irqd_sync #(.WIDTH(WIRED_LINES)) u_wired_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (wired_irq),
    .data_out (level)
  );

  always_comb begin
    resend_request = '0;
    for (int line = 0; line < WIRED_LINES; line++)
      if (ended_line == 8'(line))
        resend_request[line] = ended_valid;
  end

  // Every line is recorded low again when a BIST run ends, as after reset, so
  // that a line still high after the sweep that follows is sent as a rise.
  // Edges seen during the run stay recorded and are sent after the sweep.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level_q        <= '0;
      rise_pending   <= '0;
      fall_pending   <= '0;
      resend_pending <= '0;
    end else begin
      level_q        <= bist_end ? '0 : level;
      rise_pending   <= (rise_pending & ~serve_rise) | (level & ~level_q);
      fall_pending   <= (fall_pending & ~serve_fall) | (~level & level_q);
      resend_pending <= (resend_pending & ~serve_resend) | (resend_request & level);
    end
  end

  // --------------------------------------------------------------------------
  // Group select
  // --------------------------------------------------------------------------
  // Groups of eight lines are chosen round robin from a registered summary.
  // A cycle later the chosen group's flags are copied into a window register,
  // and a line is served from the window in the cycle after that.
  logic [31:0] group_pending;
  logic [4:0]  group_pointer;
  logic [31:0] group_masked;
  logic        group_found;
  logic [4:0]  group_choice;
  logic        group_advance;
  logic        choice_valid;
  logic [4:0]  choice_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_pending <= '0;
    end else begin
      for (int group = 0; group < 32; group++) begin
        group_pending[group] <= |(rise_pending[group*8 +: 8]
                                | fall_pending[group*8 +: 8]
                                | resend_pending[group*8 +: 8]);
      end
    end
  end

  assign group_masked = group_pending & ~((32'd1 << group_pointer) - 32'd1);
  assign group_found  = |group_pending;

  always_comb begin
    group_choice = '0;
    for (int group = 31; group >= 0; group--) begin
      if (group_pending[group]) begin
        group_choice = 5'(group);
      end
    end
    for (int group = 31; group >= 0; group--) begin
      if (group_masked[group]) begin
        group_choice = 5'(group);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  logic       window_valid;
  logic [4:0] window_group;
  logic [7:0] window_rise;
  logic [7:0] window_fall;
  logic [7:0] window_resend;
  logic [7:0] window_level;
  logic [7:0] window_served;
  logic [7:0] clear_rise_window;
  logic [7:0] clear_fall_window;
  logic       window_same;

  // A group chosen again straight away must not see the flag served now
  assign window_same = window_valid & (window_group == choice_group);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_pointer <= '0;
      choice_valid  <= 1'b0;
      choice_group  <= '0;
      window_valid  <= 1'b0;
      window_group  <= '0;
      window_rise   <= '0;
      window_fall   <= '0;
      window_resend <= '0;
      window_level  <= '0;
    end else if (group_advance) begin
      choice_valid <= group_found;
      if (group_found) begin
        group_pointer <= group_choice + 5'd1;
        choice_group  <= group_choice;
      end
      window_valid <= choice_valid;
      if (choice_valid) begin
        window_group  <= choice_group;
        window_rise   <= rise_pending[choice_group*8 +: 8] & ~(window_same ? window_served & clear_rise_window : 8'd0);
        window_fall   <= fall_pending[choice_group*8 +: 8] & ~(window_same ? window_served & clear_fall_window : 8'd0);
        window_resend <= resend_pending[choice_group*8 +: 8] & ~(window_same ? window_served : 8'd0);
        window_level  <= level[choice_group*8 +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line select
  // --------------------------------------------------------------------------
  logic [7:0] line_any;
  logic [7:0] line_masked;
  logic [2:0] line_offset;
  logic [2:0] line_choice;
  logic       line_found;
  logic       line_fire;
  logic [1:0] queue_count;
  logic       queue_space;

  assign line_any    = window_rise | window_fall | window_resend;
  assign line_masked = line_any & ~((8'd1 << line_offset) - 8'd1);
  assign line_found  = window_valid & (|line_any);

  always_comb begin
    line_choice = '0;
    for (int line = 7; line >= 0; line--) begin
      if (line_any[line]) begin
        line_choice = 3'(line);
      end
    end
    for (int line = 7; line >= 0; line--) begin
      if (line_masked[line]) begin
        line_choice = 3'(line);
      end
    end
  end

  // The event queue space is registered, so the scan does not wait on the
  // table arbiter's grant within the cycle.
  assign queue_space   = (queue_count != 2'd2);
  assign line_fire     = enable & line_found & queue_space;
  assign group_advance = enable & (~line_found | queue_space);

  // --------------------------------------------------------------------------
  // Event choice
  // --------------------------------------------------------------------------
  // With both edges recorded, the one against the present level goes first,
  // so that the last event sent matches the line.
  logic       chosen_rise;
  logic       chosen_fall;
  logic       chosen_level;
  logic [2:0] chosen_code;
  logic       chosen_send;
  logic       clear_rise;
  logic       clear_fall;

  assign chosen_rise  = window_rise[line_choice];
  assign chosen_fall  = window_fall[line_choice];
  assign chosen_level = window_level[line_choice];

  always_comb begin
    chosen_code = EVENT_REASSERT;
    chosen_send = chosen_level;
    clear_rise  = 1'b0;
    clear_fall  = 1'b0;
    if (chosen_rise && chosen_fall) begin
      chosen_code = chosen_level ? EVENT_FALL : EVENT_RISE;
      chosen_send = 1'b1;
      clear_rise  = ~chosen_level;
      clear_fall  = chosen_level;
    end else if (chosen_rise) begin
      chosen_code = EVENT_RISE;
      chosen_send = 1'b1;
      clear_rise  = 1'b1;
    end else if (chosen_fall) begin
      chosen_code = EVENT_FALL;
      chosen_send = 1'b1;
      clear_fall  = 1'b1;
    end
  end

  always_comb begin
    window_served = '0;
    for (int line = 0; line < 8; line++)
      if (line_choice == 3'(line))
        window_served[line] = line_fire;

    clear_rise_window          = {8{clear_rise}};
    clear_fall_window          = {8{clear_fall}};
  end

  always_comb begin
    serve_rise   = '0;
    serve_fall   = '0;
    serve_resend = '0;
    for (int group = 0; group < 32; group++) begin
      if (window_group == 5'(group)) begin
        serve_rise[group*8 +: 8]   = window_served & clear_rise_window;
        serve_fall[group*8 +: 8]   = window_served & clear_fall_window;
        serve_resend[group*8 +: 8] = window_served;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event queue
  // --------------------------------------------------------------------------
  logic [10:0] queue_entry [2];
  logic        queue_head;
  logic        queue_tail;
  logic        queue_push;
  logic        queue_pop;

  assign queue_push  = line_fire & chosen_send;
  assign queue_pop   = event_valid & event_take;
  assign event_valid = (queue_count != 2'd0);
  assign event_line  = queue_entry[queue_head][10:3];
  assign event_code  = queue_entry[queue_head][2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_entry[0] <= '0;
      queue_entry[1] <= '0;
      queue_head     <= 1'b0;
      queue_tail     <= 1'b0;
      queue_count    <= '0;
      line_offset    <= '0;
    end else begin
      if (queue_push) begin
        queue_entry[queue_tail] <= {window_group, line_choice, chosen_code};
        queue_tail              <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      if (line_fire) begin
        line_offset <= line_offset + 3'd1;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

endmodule
