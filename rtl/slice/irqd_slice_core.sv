// ============================================================================
// irqd_slice_core.sv : per-core winner, running priority and delivery queue
// ============================================================================

module irqd_slice_core
  import irqd_slice_pkg::*;
#(
  parameter int BOUNDS = DELIVERY_DEPTH + 1
) (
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

  // Acknowledge and END
  input  logic                         acknowledge_private,
  input  logic [10:0]                  acknowledge_id,
  output logic                         acknowledge_match,
  input  logic                         acknowledge_commit,
  input  logic                         running_write,
  input  logic [6:0]                   running_level,

  // Shared ID of the SET at the head of the merge register
  input  logic [10:0]                  set_id,
  output logic                         set_queued,

  // State seen by issue and transmit
  output candidate_t                   winner,
  output logic                         winner_request,
  output logic                         queue_added,
  output logic                         recent_added,
  output logic [6:0]                   threshold,
  output logic                         direct_room
);

  // --------------------------------------------------------------------------
  // Queue bank clock gate
  // --------------------------------------------------------------------------
  logic bank_enable;
  logic bank_clk;

  assign bank_enable = clear || grant_allocate || direct_allocate || acknowledge_commit || running_write;

  irqd_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (bank_enable),
    .test_mode (test_mode),
    .gated_clk (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Delivery queue
  // --------------------------------------------------------------------------
  function automatic logic [6:0] minimum(logic [BOUNDS-1:0][6:0] value);
    logic [BOUNDS-1:0][6:0] layer;
    layer = value;
    for (int stage = 0; stage < 4; stage++) begin
      int width;
      width = (BOUNDS + (1 << stage) - 1) >> stage;
      for (int i = 0; i < (BOUNDS + 1) / 2; i++) begin
        if (2 * i + 1 < width)
          layer[i] = (layer[2*i+1] < layer[2*i]) ? layer[2*i+1] : layer[2*i];
        else if (2 * i < width)
          layer[i] = layer[2*i];
      end
    end
    return layer[0];
  endfunction

  delivery_entry_t [DELIVERY_DEPTH-1:0] entry;
  logic [6:0]                           running;
  logic [DELIVERY_DEPTH-1:0]            entry_match;
  logic [DELIVERY_DEPTH-1:0]            free_slot;
  logic [DELIVERY_DEPTH-1:0]            second_free_slot;
  logic [DELIVERY_DEPTH-1:0]            direct_slot;
  logic [$clog2(DELIVERY_DEPTH+1)-1:0]  entry_count;
  logic                                 queue_room;
  logic                                 winner_wanted;
  logic                                 winner_queued;
  logic [6:0]                           queue_minimum;

  always_comb begin
    for (int i = 0; i < DELIVERY_DEPTH; i++)
      entry_match[i] = entry[i].valid
                    && entry[i].is_private == acknowledge_private
                    && entry[i].id == acknowledge_id;
  end

  assign acknowledge_match = |entry_match;

  // An ID is held in the delivery queue once at most (protocol rule 6): a
  // SET of a shared ID that a valid entry holds is not delivered directly.
  always_comb begin
    set_queued = 1'b0;
    for (int i = 0; i < DELIVERY_DEPTH; i++)
      if (entry[i].valid && !entry[i].is_private && entry[i].id == set_id)
        set_queued = 1'b1;
  end

  // The acknowledge is committed a cycle after its search
  logic [DELIVERY_DEPTH-1:0] entry_match_held;

  always_ff @(posedge clk)
    entry_match_held <= entry_match;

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

  // Minimum over the running priority and the entries, as a tree
  logic [DELIVERY_DEPTH:0][6:0] bound;

  always_comb begin
    for (int i = 0; i < DELIVERY_DEPTH; i++)
      bound[i] = entry[i].valid ? entry[i].level : irqd_pkg::PRIORITY_IDLE;
    bound[DELIVERY_DEPTH] = running;
  end

  assign queue_minimum = minimum(bound);

  // The threshold is registered, so it lags a new entry by one cycle; the
  // requests of the next two cycles and a direct delivery in the next cycle
  // are held for that reason.
  logic queue_added_before;

  always_ff @(posedge clk) begin
    if (clear) begin
      threshold          <= irqd_pkg::PRIORITY_IDLE;
      queue_added_before <= 1'b0;
    end else begin
      threshold          <= queue_minimum;
      queue_added_before <= queue_added;
    end
  end

  assign recent_added = queue_added || queue_added_before;

  delivery_entry_t [DELIVERY_DEPTH-1:0] next_entry;

  always_comb begin
    for (int i = 0; i < DELIVERY_DEPTH; i++) begin
      delivery_entry_t value;
      value = entry[i];
      if (acknowledge_commit && entry_match_held[i])
        value.valid = 1'b0;
      else if (grant_allocate && free_slot[i])
        value = {1'b1, grant_entry.is_private, grant_entry.id, grant_entry.level};
      else if (direct_allocate && direct_slot[i])
        value = {1'b1, 1'b0, direct_entry.id, direct_entry.level};
      next_entry[i] = value;
    end
  end

  // Room was checked when the grant or direct delivery was decided
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!grant_allocate || free_slot != '0);
      assert (!direct_allocate || direct_slot != '0);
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

  // A grant may land in the same cycle as a direct delivery, so room for both is needed
  assign direct_room = int'(entry_count) + int'(winner_wanted) < DELIVERY_DEPTH;

  // --------------------------------------------------------------------------
  // Winner
  // --------------------------------------------------------------------------
  candidate_t [QUARTERS:0]  candidate;
  logic [QUARTERS:0]        eligible;
  logic [QUARTERS-1:0]      quarter_valid;
  logic [QUARTERS-1:0][6:0] quarter_level;
  logic [QUARTERS-1:0]      shared_choice;
  candidate_t               shared_best;
  logic                     shared_eligible;
  logic                     take_shared;
  candidate_t               best;
  logic                     best_eligible;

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

  // Each candidate is checked against the threshold beside the tree, and the
  // tree's choice then selects the result.
  always_comb begin
    for (int k = 0; k <= QUARTERS; k++)
      eligible[k] = !candidate[k].held && candidate[k].level < threshold;
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_valid[q] = quarter_best[q].valid;
      quarter_level[q] = quarter_best[q].level;
    end
  end

  // A quarter beats the private best only with a strictly lower level; the
  // four comparisons run beside the quarter node.
  logic [QUARTERS-1:0] beats_private;

  always_comb begin
    for (int q = 0; q < QUARTERS; q++)
      beats_private[q] = quarter_valid[q] && (!candidate[0].valid || quarter_level[q] < candidate[0].level);
  end

  assign shared_choice   = pick4(quarter_valid, quarter_level);
  assign shared_eligible = |(shared_choice & eligible[QUARTERS:1]);
  assign take_shared     = |(shared_choice & beats_private);

  always_comb begin
    shared_best = '0;
    for (int q = 0; q < QUARTERS; q++)
      if (shared_choice[q])
        shared_best = shared_best | candidate[q+1];
  end
  assign best            = take_shared ? shared_best : candidate[0];
  assign best_eligible   = take_shared ? shared_eligible : eligible[0];

  always_ff @(posedge clk) begin
    if (clear) begin
      winner         <= '0;
      winner_wanted  <= 1'b0;
      queue_added    <= 1'b0;
    end else begin
      winner         <= best;
      winner_wanted  <= best.valid && best_eligible && queue_room;
      queue_added    <= grant_allocate || direct_allocate;
    end
  end

  // A winner that a valid entry already holds, matched on ID and private
  // bit, is not requested again until that entry is acknowledged (protocol
  // rule 6), whatever its level now. The registered winner is compared, so
  // the compare needs no copy of the tree.
  always_comb begin
    winner_queued = 1'b0;
    for (int i = 0; i < DELIVERY_DEPTH; i++)
      if (entry[i].valid && entry[i].is_private == winner.is_private && entry[i].id == winner.id)
        winner_queued = 1'b1;
  end

  assign winner_request = winner_wanted && !winner_queued;

endmodule
