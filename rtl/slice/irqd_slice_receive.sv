// ============================================================================
// irqd_slice_receive.sv : cluster receive buffer and flit handling
// ============================================================================

module irqd_slice_receive
  import irqd_pkg::*;
  import irqd_slice_pkg::*;
#(
  parameter int BUFFER_DEPTH = CLUSTER_RX_DEPTH
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            clear,
  input  logic                            first_credits,

  // Cluster receive port
  input  logic                            cluster_rx_valid,
  input  logic [63:0]                     cluster_rx_data,
  output logic                            cluster_rx_credit,

  // Acknowledge match against the delivery queues
  output logic                            acknowledge_private,
  output logic [10:0]                     acknowledge_id,
  input  logic [CORES-1:0]                acknowledge_match,
  output logic [CORES-1:0]                acknowledge_commit,
  output logic [CORES-1:0]                running_write,
  output logic [6:0]                      running_level,

  // ACTIVATED and ENDED
  output notify_t                         notify_push,
  input  logic                            notify_ready,

  // Private events
  output private_event_t                  private_event,
  output private_event_t [BUFFER_DEPTH:0] private_waiting,
  input  logic                            private_ready
);


  typedef struct packed {
    logic        valid;
    logic        applied;
    logic        finish;
    logic [3:0]  kind;
    logic [3:0]  core;
    logic        is_private;
    logic [10:0] id;
    logic [6:0]  level;
  } flit_t;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  flit_t port;

  always_ff @(posedge clk) begin
    if (!reset_n)
      port.valid <= 1'b0;
    else
      port.valid <= cluster_rx_valid;
  end

  always_ff @(posedge clk) begin
    port.applied    <= 1'b0;
    port.finish     <= 1'b0;
    port.kind       <= cluster_rx_data[FLIT_TYPE_LSB +: 4];
    port.core       <= cluster_rx_data[FLIT_CORE_LSB +: 4];
    port.is_private <= cluster_rx_data[FLIT_PRIVATE_BIT];
    port.id         <= cluster_rx_data[FLIT_ID_LSB +: 11];
    port.level      <= cluster_rx_data[FLIT_PRIORITY_LSB +: PRIORITY_BITS];
  end

  // --------------------------------------------------------------------------
  // Buffer: stored flits, then the port register
  // --------------------------------------------------------------------------
  // Each flit is applied (queue entry freed, running priority written) in the
  // cycle after the port register, and finished (notification or private
  // event) in order at the head. A full notify path therefore never holds back
  // a running priority.
  flit_t [BUFFER_DEPTH-1:0] entry;
  logic [2:0]               count;
  flit_t [BUFFER_DEPTH:0]   line;
  flit_t [BUFFER_DEPTH:0]   marked;
  flit_t                    target;
  flit_t                    head;
  logic                     pop;

  always_comb begin
    for (int i = 0; i <= BUFFER_DEPTH; i++) begin
      if (i < BUFFER_DEPTH && i < int'(count))
        line[i] = entry[i % BUFFER_DEPTH];
      else if (i == int'(count))
        line[i] = port;
      else
        line[i] = '0;
    end
  end


  // --------------------------------------------------------------------------
  // Apply
  // --------------------------------------------------------------------------
  // The delivery queues are searched while a flit sits in the port register,
  // and the flit is applied in the next cycle from its registered copy. It is
  // then the newest stored flit.
  flit_t            applied_flit;
  logic [CORES-1:0] match_held;
  logic             is_acknowledge;
  logic             is_end;
  logic             is_private_pend;
  logic             matched;
  logic             apply;
  logic [2:0]       newest;

  assign acknowledge_private = port.is_private;
  assign acknowledge_id      = port.is_private ? {6'd0, port.id[4:0]} : port.id;

  always_ff @(posedge clk) begin
    if (!reset_n)
      applied_flit.valid <= 1'b0;
    else
      applied_flit.valid <= port.valid;
  end

  always_ff @(posedge clk) begin
    applied_flit.applied    <= 1'b0;
    applied_flit.finish     <= 1'b0;
    applied_flit.kind       <= port.kind;
    applied_flit.core       <= port.core;
    applied_flit.is_private <= port.is_private;
    applied_flit.id         <= port.id;
    applied_flit.level      <= port.level;
    match_held              <= acknowledge_match;
  end

  assign target          = applied_flit;
  assign is_acknowledge  = target.kind == CLUSTER_ACKNOWLEDGE;
  assign is_end          = target.kind == CLUSTER_END;
  assign is_private_pend = target.kind == CLUSTER_PRIVATE_SET || target.kind == CLUSTER_PRIVATE_CLEAR;
  assign matched         = match_held[target.core];
  assign apply           = target.valid && !clear;
  assign newest          = count - 3'd1;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      acknowledge_commit[c] = apply && is_acknowledge && matched && target.core == 4'(c);
      running_write[c]      = apply && ((is_acknowledge && matched) || is_end) && target.core == 4'(c);
    end
  end

  assign running_level = target.level;

  // An unmatched acknowledge, an unknown type, and every flit during BIST or
  // a sweep are dropped, and their credit is returned.
  always_comb begin
    for (int i = 0; i <= BUFFER_DEPTH; i++) begin
      flit_t value;
      value = line[i];
      if (target.valid && i == int'(newest)) begin
        value.applied = 1'b1;
        value.finish  = apply && ((is_acknowledge && matched) || is_end || is_private_pend);
      end
      marked[i] = value;
    end
  end

  // --------------------------------------------------------------------------
  // Finish at the head
  // --------------------------------------------------------------------------
  logic head_acknowledge;
  logic head_end;
  logic needs_notify;
  logic needs_private;
  logic finish;

  assign head = marked[0];

  assign head_acknowledge = head.kind == CLUSTER_ACKNOWLEDGE;
  assign head_end         = head.kind == CLUSTER_END;
  assign needs_notify     = (head_acknowledge || head_end) && !head.is_private;
  assign needs_private    = !needs_notify;
  assign finish           = head.valid && head.applied && head.finish && !clear
                         && (needs_notify ? notify_ready : private_ready);
  assign pop              = head.valid && head.applied && (finish || !head.finish || clear);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      entry <= '0;
    end else begin
      for (int i = 0; i < BUFFER_DEPTH; i++)
        entry[i] <= pop ? marked[i+1] : marked[i];
      count <= count + 3'(port.valid) - 3'(pop);
    end
  end

  always_comb begin
    notify_push       = '0;
    notify_push.valid = finish && needs_notify;
    notify_push.op    = head_acknowledge ? NOTIFY_ACTIVATED : NOTIFY_ENDED;
    notify_push.data  = {17'd0, head.core, head.id};
  end

  always_comb begin
    private_event       = '0;
    private_event.valid = finish && needs_private;
    private_event.core  = head.core;
    private_event.id    = head.id[4:0];
    if (head_acknowledge)
      private_event.kind = PRIVATE_EVENT_ACK;
    else if (head_end)
      private_event.kind = PRIVATE_EVENT_END;
    else if (head.kind == CLUSTER_PRIVATE_SET)
      private_event.kind = PRIVATE_EVENT_SET;
    else
      private_event.kind = PRIVATE_EVENT_CLEAR;
  end

  // Private pend and clear flits not yet finished
  always_comb begin
    for (int i = 0; i <= BUFFER_DEPTH; i++) begin
      flit_t          stored;
      private_event_t value;
      stored      = line[i];
      value       = '0;
      value.valid = stored.valid && (stored.kind == CLUSTER_PRIVATE_SET || stored.kind == CLUSTER_PRIVATE_CLEAR);
      value.kind  = (stored.kind == CLUSTER_PRIVATE_SET) ? PRIVATE_EVENT_SET : PRIVATE_EVENT_CLEAR;
      value.core  = stored.core;
      value.id    = stored.id[4:0];
      private_waiting[i] = value;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Four after the sweep that follows reset, then one for every flit handled
  logic [2:0] owed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed              <= '0;
      cluster_rx_credit <= 1'b0;
    end else begin
      owed              <= owed + 3'(pop) + (first_credits ? 3'd4 : 3'd0) - 3'(owed != 0);
      cluster_rx_credit <= owed != 0;
    end
  end

endmodule
