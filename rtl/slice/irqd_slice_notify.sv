// ============================================================================
// irqd_slice_notify.sv : notify port with its sources and credits
// ============================================================================

module irqd_slice_notify
  import irqd_pkg::*;
  import irqd_slice_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,

  // Slot notifications, reserved at issue
  input  notify_t     slot_push,
  input  logic [1:0]  slot_reserve,
  output logic [2:0]  slot_credits,

  // Receive and private notifications
  input  notify_t     receive_push,
  output logic        receive_ready,
  input  notify_t     private_push,
  output logic        private_ready,

  // Notify port
  output logic        notify_valid,
  output logic [1:0]  notify_op,
  output logic [31:0] notify_data,
  input  logic        notify_credit
);

  localparam int SLOT_DEPTH = NOTIFY_BUFFER_DEPTH;

  // --------------------------------------------------------------------------
  // Slot FIFO
  // --------------------------------------------------------------------------
  notify_t [SLOT_DEPTH-1:0] slot_entry;
  logic [2:0]               slot_count;
  logic                     slot_pop;
  logic [2:0]               slot_tail;

  assign slot_tail = slot_count - 3'(slot_pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_entry   <= '0;
      slot_count   <= '0;
      slot_credits <= 3'(SLOT_DEPTH);
    end else begin
      for (int i = 0; i < SLOT_DEPTH; i++) begin
        if (slot_push.valid && int'(slot_tail) == i)
          slot_entry[i] <= slot_push;
        else if (slot_pop)
          slot_entry[i] <= (i < SLOT_DEPTH - 1) ? slot_entry[(i + 1) % SLOT_DEPTH] : '0;
      end
      slot_count   <= slot_count + 3'(slot_push.valid) - 3'(slot_pop);
      slot_credits <= slot_credits - 3'(slot_reserve) + 3'(slot_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Single-entry holds
  // --------------------------------------------------------------------------
  notify_t receive_hold;
  notify_t private_hold;
  logic    receive_pop;
  logic    private_pop;

  assign receive_ready = !receive_hold.valid || receive_pop;
  assign private_ready = !private_hold.valid || private_pop;

  always_ff @(posedge clk) begin
    if (clear) begin
      receive_hold <= '0;
      private_hold <= '0;
    end else begin
      if (receive_push.valid)
        receive_hold <= receive_push;
      else if (receive_pop)
        receive_hold.valid <= 1'b0;
      if (private_push.valid)
        private_hold <= private_push;
      else if (private_pop)
        private_hold.valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Credits and arbitration
  // --------------------------------------------------------------------------
  // Kept across BIST, since the notify path is idle when BIST starts
  logic       credit_in;
  logic [3:0] credits;
  logic [2:0] request;
  logic       arbiter_valid;
  logic [1:0] arbiter_index;
  logic [2:0] arbiter_grant;
  logic       send;
  notify_t    chosen;

  assign request = {private_hold.valid, receive_hold.valid, slot_entry[0].valid && slot_count != 0};

  irqd_slice_round_robin #(
    .WIDTH (3)
  ) u_arbiter (
    .clk         (clk),
    .clear       (clear),
    .request     (request),
    .advance     (send),
    .grant_valid (arbiter_valid),
    .grant       (arbiter_grant),
    .grant_index (arbiter_index)
  );

  assign send        = !clear && arbiter_valid && credits != 0;
  assign slot_pop    = send && arbiter_grant[0];
  assign receive_pop = send && arbiter_grant[1];
  assign private_pop = send && arbiter_grant[2];

  always_comb begin
    case (arbiter_index)
      2'd1:    chosen = receive_hold;
      2'd2:    chosen = private_hold;
      default: chosen = slot_entry[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      credit_in <= notify_credit;
      credits   <= credits + 4'(credit_in) - 4'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      notify_valid <= 1'b0;
      notify_op    <= '0;
      notify_data  <= '0;
    end else begin
      notify_valid <= send;
      notify_op    <= send ? chosen.op : 2'd0;
      notify_data  <= send ? chosen.data : 32'd0;
    end
  end

endmodule
