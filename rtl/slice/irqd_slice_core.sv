// ============================================================================
// irqd_slice_core.sv : per-core winner, running priority and delivery queue
// ============================================================================

module irqd_slice_core
  import irqd_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         clear,
  input  logic                         test_mode,

  // Winner inputs
  input  quarter_best_t [QUARTERS-1:0] quarter_best,
  input  logic [QUARTERS-1:0]          quarter_mask,
  input  private_best_t                private_best,
  input  logic                         private_mask,

  // New delivery queue entries
  input  logic                         grant_allocate,
  input  candidate_t                   grant_entry,
  input  logic                         direct_allocate,
  input  candidate_t                   direct_entry,
  input  logic                         direct_sent,

  // Acknowledge and END
  input  logic                         acknowledge_private,
  input  logic [10:0]                  acknowledge_id,
  output logic                         acknowledge_match,
  input  logic                         acknowledge_commit,
  input  logic                         running_write,
  input  logic [6:0]                   running_level,

  // State seen by issue and transmit
  output candidate_t                   winner,
  output logic                         winner_request,
  output logic                         queue_added,
  output logic [6:0]                   threshold,
  output logic                         direct_room,
  output candidate_t                   direct
);

  // --------------------------------------------------------------------------
  // Queue bank clock gate
  // --------------------------------------------------------------------------
  logic bank_enable;
  logic bank_clk;

  assign bank_enable = clear || grant_allocate || direct_allocate || acknowledge_commit || running_write || direct_sent;

  irqd_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (bank_enable),
    .test_mode (test_mode),
    .gated_clk (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Delivery queue
  // --------------------------------------------------------------------------
  delivery_entry_t [DELIVERY_DEPTH-1:0] entry;
  logic [6:0]                           running;
  logic [DELIVERY_DEPTH-1:0]            entry_match;
  logic [DELIVERY_DEPTH-1:0]            free_slot;
  logic [DELIVERY_DEPTH-1:0]            second_free_slot;
  logic [DELIVERY_DEPTH-1:0]            direct_slot;
  logic [$clog2(DELIVERY_DEPTH+1)-1:0]  entry_count;
  logic                                 queue_room;
  logic [6:0]                           queue_minimum;

  always_comb begin
    for (int i = 0; i < DELIVERY_DEPTH; i++)
      entry_match[i] = entry[i].valid
                    && entry[i].is_private == acknowledge_private
                    && entry[i].id == acknowledge_id;
  end

  assign acknowledge_match = |entry_match;

  // First and second free entries
  always_comb begin
    free_slot = '0;
    for (int i = DELIVERY_DEPTH - 1; i >= 0; i--) begin
      if (!entry[i].valid) begin
        free_slot    = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  always_comb begin
    second_free_slot = '0;
    for (int i = DELIVERY_DEPTH - 1; i >= 0; i--) begin
      if (!entry[i].valid && !free_slot[i]) begin
        second_free_slot    = '0;
        second_free_slot[i] = 1'b1;
      end
    end
  end

  // A direct delivery takes the second free entry when a grant takes the first
  assign direct_slot = grant_allocate ? second_free_slot : free_slot;

  always_comb begin
    entry_count = '0;
    for (int i = 0; i < DELIVERY_DEPTH; i++)
      entry_count = entry_count + entry[i].valid;
  end

  assign queue_room = int'(entry_count) < DELIVERY_DEPTH;

  always_comb begin
    queue_minimum = running;
    for (int i = 0; i < DELIVERY_DEPTH; i++)
      if (entry[i].valid && entry[i].level < queue_minimum)
        queue_minimum = entry[i].level;
  end

  assign threshold = queue_minimum;

  delivery_entry_t [DELIVERY_DEPTH-1:0] next_entry;

  always_comb begin
    for (int i = 0; i < DELIVERY_DEPTH; i++) begin
      delivery_entry_t value;
      value = entry[i];
      if (acknowledge_commit && entry_match[i])
        value.valid = 1'b0;
      else if (grant_allocate && free_slot[i])
        value = {1'b1, grant_entry.is_private, grant_entry.id, grant_entry.level};
      else if (direct_allocate && direct_slot[i])
        value = {1'b1, 1'b0, direct_entry.id, direct_entry.level};
      next_entry[i] = value;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (clear) begin
      entry   <= '0;
      running <= irqd_pkg::PRIORITY_IDLE;
    end else begin
      entry <= next_entry;
      if (running_write)
        running <= running_level;
    end
  end

  // --------------------------------------------------------------------------
  // Direct delivery waiting for transmit
  // --------------------------------------------------------------------------
  always_ff @(posedge bank_clk) begin
    if (clear)
      direct <= '0;
    else if (direct_allocate)
      direct <= direct_entry;
    else if (direct_sent)
      direct.valid <= 1'b0;
  end

  // A grant may land in the same cycle as a direct delivery, so room for both is needed
  assign direct_room = !direct.valid && (int'(entry_count) + int'(winner_request) < DELIVERY_DEPTH);

  // --------------------------------------------------------------------------
  // Winner
  // --------------------------------------------------------------------------
  candidate_t [QUARTERS:0] candidate;
  candidate_t              lower_pair;
  candidate_t              upper_pair;
  candidate_t              shared_best;
  candidate_t              best;

  // Order of the ID tie-break: private, then quarters 0 to 3. A masked
  // entry still takes part and holds back every candidate below it, since the
  // entry behind it in its group or core may be better than those.
  always_comb begin
    candidate[0].valid      = private_best.valid;
    candidate[0].held       = private_mask;
    candidate[0].level      = private_best.level;
    candidate[0].group_bit  = private_best.group_bit;
    candidate[0].is_private = 1'b1;
    candidate[0].id         = {6'd0, private_best.id};
    for (int q = 0; q < QUARTERS; q++) begin
      candidate_t value;
      value.valid      = quarter_best[q].valid;
      value.held       = quarter_mask[q];
      value.level      = quarter_best[q].level;
      value.group_bit  = quarter_best[q].group_bit;
      value.is_private = 1'b0;
      value.id         = {2'(q), quarter_best[q].position};
      candidate[q+1]   = value;
    end
  end

  assign lower_pair  = candidate_pick(candidate[1], candidate[2]);
  assign upper_pair  = candidate_pick(candidate[3], candidate[4]);
  assign shared_best = candidate_pick(lower_pair, upper_pair);
  assign best        = candidate_pick(candidate[0], shared_best);

  always_ff @(posedge clk) begin
    if (clear) begin
      winner         <= '0;
      winner_request <= 1'b0;
      queue_added    <= 1'b0;
    end else begin
      winner         <= best;
      winner_request <= best.valid && !best.held && best.level < queue_minimum && queue_room;
      queue_added    <= grant_allocate || direct_allocate;
    end
  end

endmodule
