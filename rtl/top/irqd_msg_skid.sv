// ============================================================================
// irqd_msg_skid.sv : fabric-side message skid buffer
// ============================================================================

module irqd_msg_skid (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        open,

  // Fabric link
  input  logic        msg_valid,
  output logic        msg_ready,
  input  logic [63:0] msg_data,

  // Message FIFO write side
  output logic        push_valid,
  output logic [29:0] push_data,
  input  logic        fifo_full
);

  // --------------------------------------------------------------------------
  // Field extraction
  // --------------------------------------------------------------------------
  // Only the translation index, the device tag and a range flag cross the
  // clock boundary.
  logic [31:0] device_id;
  logic [31:0] event_id;
  logic        in_range;
  logic [29:0] message;

  assign device_id = msg_data[63:32];
  assign event_id  = msg_data[31:0];
  assign in_range  = (device_id[31:24] == 8'd0) && (event_id[31:5] == 27'd0);
  assign message   = {in_range, device_id[23:4], device_id[3:0], event_id[4:0]};

  // --------------------------------------------------------------------------
  // Two entries
  // --------------------------------------------------------------------------
  logic [29:0] entry0;
  logic [29:0] entry1;
  logic [1:0]  count;
  logic [1:0]  remaining;
  logic [1:0]  count_next;
  logic        accept;
  logic        pop;

  assign accept     = msg_valid & msg_ready;
  assign push_valid = (count != 2'd0);
  assign push_data  = entry0;
  assign pop        = push_valid & ~fifo_full;
  assign remaining  = count - {1'b0, pop};
  assign count_next = remaining + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry0    <= '0;
      entry1    <= '0;
      count     <= '0;
      msg_ready <= 1'b0;
    end else begin
      // A free entry takes the input every cycle, so msg_valid only steers
      // the count.
      if (remaining == 2'd0) begin
        entry0 <= message;
      end else if (pop) begin
        entry0 <= entry1;
      end
      if (remaining == 2'd1) begin
        entry1 <= message;
      end
      count     <= count_next;
      msg_ready <= open && (count_next != 2'd2);
    end
  end

endmodule
