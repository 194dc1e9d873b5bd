// ============================================================================
// irqd_tb_message_source.sv : message-signaled interrupt source
// ============================================================================

module irqd_tb_message_source (
  input  logic        clk,
  output logic        msg_valid,
  output logic [63:0] msg_data,
  input  logic        msg_ready
);

  logic [63:0] queue [$];
  int          gap_min   = 0;
  int          gap_max   = 0;
  int          gap_count = 0;
  int          accepted  = 0;
  int          stalls    = 0;
  bit          enabled   = 1;
  bit          withdraw  = 0;

  initial begin
    msg_valid = 1'b0;
    msg_data  = '0;
  end

  // An offer is held until it is taken, through either reset as well, so
  // that the first cycle after msg_ready rises always carries a message.
  always @(posedge clk) begin
    if (withdraw) begin
      queue.delete();
      withdraw = 0;
      msg_valid <= 1'b0;
    end
    else if (msg_valid && msg_ready) begin
      accepted = accepted + 1;
      void'(queue.pop_front());
      gap_count = (gap_max > gap_min) ? $urandom_range(gap_max, gap_min) : gap_min;
    end
    else if (msg_valid)
      stalls = stalls + 1;
    else if (gap_count > 0)
      gap_count = gap_count - 1;

    if (msg_valid && !msg_ready && queue.size() > 0)
      msg_valid <= 1'b1;
    else if (queue.size() > 0 && gap_count == 0 && enabled) begin
      msg_valid <= 1'b1;
      msg_data  <= queue[0];
    end
    else
      msg_valid <= 1'b0;
  end

  // An offer may be taken back only while the link is in reset
  task automatic drop_all();
    withdraw = 1;
  endtask

  task automatic push(input logic [63:0] data);
    queue.push_back(data);
  endtask

  function automatic bit holds(input logic [63:0] data);
    foreach (queue[k])
      if (queue[k] == data)
        return 1;
    return 0;
  endfunction

  function automatic int waiting();
    return queue.size();
  endfunction

endmodule
