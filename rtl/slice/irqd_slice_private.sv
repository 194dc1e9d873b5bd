// ============================================================================
// irqd_slice_private.sv : private interrupt engine on u_private
// ============================================================================

module irqd_slice_private
  import irqd_pkg::*;
  import irqd_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      clear,

  // Events
  input  private_event_t            update_event,
  output logic                      update_ready,
  input  private_event_t            receive_event,
  output logic                      receive_ready,
  input  private_event_t [4:0]      receive_waiting,
  input  logic                      take_request,
  input  logic [3:0]                take_core,
  input  logic [4:0]                take_id,

  // u_private
  output logic                      private_ce,
  output logic                      private_write,
  output logic [6:0]                private_address,
  output logic [PRIVATE_WIDTH-1:0]  private_write_data,
  input  logic [PRIVATE_WIDTH-1:0]  private_read_data,

  // Private bests
  output private_best_t [CORES-1:0] private_best,
  output logic [CORES-1:0]          winner_mask,
  output logic [CORES-1:0]          private_block,

  // READ_DATA
  output notify_t                   notify_push,
  input  logic                      notify_ready
);

  // --------------------------------------------------------------------------
  // Event holding registers
  // --------------------------------------------------------------------------
  logic [CORES-1:0]      private_mask;
  private_event_t        update_hold;
  private_event_t        receive_hold;
  logic [CORES-1:0]      take_pending;
  logic [CORES-1:0][4:0] take_pending_id;

  assign update_ready  = !update_hold.valid;
  assign receive_ready = !receive_hold.valid;

  // --------------------------------------------------------------------------
  // Engine states
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MODIFY,
    STATE_REBUILD
  } state_t;

  state_t         state;
  private_event_t current;
  logic           rebuild_done;
  logic           data_valid;
  logic           data_last;
  logic [2:0]     data_word;
  private_best_t  accumulator;

  // --------------------------------------------------------------------------
  // Event choice: TAKEs first, then the cluster and the top in turn
  // --------------------------------------------------------------------------
  logic           any_take;
  logic [3:0]     take_choice;
  logic           prefer_update;
  logic           accept;
  private_event_t chosen;
  logic           take_accept;
  logic           receive_accept;
  logic           update_accept;
  logic           read_blocked;

  always_comb begin
    any_take    = 1'b0;
    take_choice = '0;
    for (int c = CORES - 1; c >= 0; c--) begin
      if (take_pending[c]) begin
        any_take    = 1'b1;
        take_choice = 4'(c);
      end
    end
  end

  // A PRIVATE_READ waits until its READ_DATA has a place
  assign read_blocked = update_hold.kind == PRIVATE_EVENT_READ && !notify_ready;

  assign accept         = !clear && state == STATE_IDLE;
  assign take_accept    = accept && any_take;
  assign update_accept  = accept && !any_take && update_hold.valid && !read_blocked
                       && (!receive_hold.valid || prefer_update);
  assign receive_accept = accept && !any_take && receive_hold.valid && !update_accept;

  always_comb begin
    chosen = '0;
    if (take_accept) begin
      chosen.valid = 1'b1;
      chosen.kind  = PRIVATE_EVENT_TAKE;
      chosen.core  = take_choice;
      chosen.id    = take_pending_id[take_choice];
    end else if (update_accept)
      chosen = update_hold;
    else if (receive_accept)
      chosen = receive_hold;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      update_hold   <= '0;
      receive_hold  <= '0;
      prefer_update <= 1'b0;
    end else begin
      if (update_event.valid)
        update_hold <= update_event;
      else if (update_accept)
        update_hold.valid <= 1'b0;
      if (receive_event.valid)
        receive_hold <= receive_event;
      else if (receive_accept)
        receive_hold.valid <= 1'b0;
      if (update_accept)
        prefer_update <= 1'b0;
      else if (receive_accept)
        prefer_update <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      take_pending <= '0;
    else begin
      for (int c = 0; c < CORES; c++) begin
        if (take_request && take_core == 4'(c))
          take_pending[c] <= 1'b1;
        else if (take_accept && take_choice == 4'(c))
          take_pending[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++)
      if (take_request && take_core == 4'(c))
        take_pending_id[c] <= take_id;
  end

  // --------------------------------------------------------------------------
  // Read-modify-write of one word
  // --------------------------------------------------------------------------
  logic                     rebuild;
  logic [PRIVATE_WIDTH-1:0] modified_word;
  private_entry_t           old_entry;
  private_entry_t           new_entry;
  private_best_t            set_candidate;

  private_best_t current_best;
  logic          names_best;
  logic          compare;

  // Only a TAKE, or a CLEAR or write of the entry that is the best, needs the
  // eight-word rebuild. A write of another pending entry compares like a SET.
  assign current_best = private_best[current.core];
  assign names_best   = current_best.valid && current_best.id == current.id;

  assign rebuild = current.kind == PRIVATE_EVENT_TAKE
                || (current.kind == PRIVATE_EVENT_CLEAR && old_entry.pending && names_best)
                || (current.kind == PRIVATE_EVENT_WRITE && old_entry.pending && names_best);
  assign compare = current.kind == PRIVATE_EVENT_SET
                || (current.kind == PRIVATE_EVENT_WRITE && old_entry.pending && !names_best);

  assign old_entry = private_read_data[16*current.id[1:0] +: 16];

  always_comb begin
    new_entry = old_entry;
    case (current.kind)
      PRIVATE_EVENT_SET:   new_entry.pending = 1'b1;
      PRIVATE_EVENT_CLEAR: new_entry.pending = 1'b0;
      PRIVATE_EVENT_TAKE:  new_entry.pending = 1'b0;
      PRIVATE_EVENT_ACK:   new_entry.active  = 1'b1;
      PRIVATE_EVENT_END:   new_entry.active  = 1'b0;
      PRIVATE_EVENT_WRITE: begin
        new_entry.level     = current.config_value[6:0];
        new_entry.group_bit = current.config_value[DATA_GROUP_BIT];
        new_entry.enable    = current.config_value[DATA_ENABLE_BIT];
      end
      default: new_entry = old_entry;
    endcase
    new_entry.spare = 5'd0;
  end

  always_comb begin
    for (int e = 0; e < 4; e++)
      modified_word[16*e +: 16] = (current.id[1:0] == 2'(e)) ? new_entry : private_read_data[16*e +: 16];
  end

  // A disabled interrupt competes at level 127, so it is never delivered
  function automatic private_best_t entry_candidate(private_entry_t value, logic [4:0] id);
    private_best_t result;
    result.valid     = value.pending;
    result.level     = value.enable ? value.level : PRIORITY_IDLE;
    result.group_bit = value.group_bit;
    result.id        = id;
    return result;
  endfunction

  assign set_candidate = entry_candidate(new_entry, current.id);

  // --------------------------------------------------------------------------
  // Pending words
  // --------------------------------------------------------------------------
  // One flag per u_private word that holds a pending entry, so that a rebuild
  // reads only those words. The word being modified gives its own flag.
  logic [CORES-1:0][PRIVATE_WORDS-1:0] word_pending;
  logic [PRIVATE_WORDS-1:0]            pending_words;
  logic                                modified_pending;

  always_comb begin
    modified_pending = 1'b0;
    for (int e = 0; e < 4; e++)
      modified_pending = modified_pending || modified_word[16*e + 9];
    pending_words = word_pending[current.core];
    for (int w = 0; w < PRIVATE_WORDS; w++)
      if (current.id[4:2] == 3'(w))
        pending_words[w] = modified_pending;
  end

  always_ff @(posedge clk) begin
    if (clear)
      word_pending <= '0;
    else if (state == STATE_MODIFY)
      for (int c = 0; c < CORES; c++)
        if (current.core == 4'(c))
          word_pending[c] <= pending_words;
  end

  // --------------------------------------------------------------------------
  // Rebuild: the core's pending words, ascending
  // --------------------------------------------------------------------------
  logic [PRIVATE_WORDS-1:0] scan;
  logic [2:0]               scan_word;
  logic [PRIVATE_WORDS-1:0] scan_rest;
  logic                     scan_read;
  private_best_t            word_best;
  private_best_t [3:0]      word_candidate;

  always_comb begin
    scan_word = '0;
    for (int w = PRIVATE_WORDS - 1; w >= 0; w--)
      if (scan[w])
        scan_word = 3'(w);
    for (int w = 0; w < PRIVATE_WORDS; w++)
      scan_rest[w] = scan[w] && scan_word != 3'(w);
  end

  assign scan_read = state == STATE_REBUILD && scan != 0;

  // The best of a word is registered and joins the running best a cycle later
  logic [3:0]      entry_valid;
  logic [3:0][6:0] entry_level;
  logic [3:0]      word_choice;
  private_best_t   word_pick;
  private_best_t   word_held;
  logic            word_held_valid;
  logic            word_held_last;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      word_candidate[e] = entry_candidate(private_read_data[16*e +: 16], {data_word, 2'(e)});
      entry_valid[e]    = word_candidate[e].valid;
      entry_level[e]    = word_candidate[e].level;
    end
    word_choice = pick4(entry_valid, entry_level);
    word_pick   = '0;
    for (int e = 0; e < 4; e++)
      if (word_choice[e])
        word_pick = word_pick | word_candidate[e];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      word_held_valid <= 1'b0;
      word_held_last  <= 1'b0;
    end else begin
      word_held_valid <= data_valid;
      word_held_last  <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    word_held <= word_pick;
  end

  always_comb begin
    if (word_held.valid && (!accumulator.valid || word_held.level < accumulator.level))
      word_best = word_held;
    else
      word_best = accumulator;
  end

  // A rebuild with no pending word ends in its first cycle with no best
  assign rebuild_done = state == STATE_REBUILD
                     && (word_held_last || (scan == 0 && !data_valid && !word_held_valid));

  always_ff @(posedge clk) begin
    if (clear) begin
      state      <= STATE_IDLE;
      current    <= '0;
      scan       <= '0;
      data_valid <= 1'b0;
      data_last  <= 1'b0;
      data_word  <= '0;
    end else begin
      data_valid <= scan_read;
      data_last  <= scan_read && scan_rest == 0;
      data_word  <= scan_word;
      case (state)
        STATE_IDLE: begin
          if (chosen.valid) begin
            current <= chosen;
            state   <= STATE_MODIFY;
          end
        end
        STATE_MODIFY: begin
          scan  <= pending_words;
          if (rebuild)
            state <= STATE_REBUILD;
          else
            state <= STATE_IDLE;
        end
        STATE_REBUILD: begin
          if (scan_read)
            scan <= scan_rest;
          if (rebuild_done)
            state <= STATE_IDLE;
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_MODIFY)
      accumulator <= '0;
    else if (word_held_valid)
      accumulator <= word_best;
  end

  // --------------------------------------------------------------------------
  // u_private port
  // --------------------------------------------------------------------------
  assign private_ce         = chosen.valid || state == STATE_MODIFY || scan_read;
  assign private_write      = state == STATE_MODIFY && current.kind != PRIVATE_EVENT_READ;
  assign private_write_data = modified_word;

  always_comb begin
    if (state == STATE_MODIFY)
      private_address = {current.core, current.id[4:2]};
    else if (state == STATE_REBUILD)
      private_address = {current.core, scan_word};
    else
      private_address = {chosen.core, chosen.id[4:2]};
  end

  // --------------------------------------------------------------------------
  // Comparison of a set or written entry, one cycle after its write
  // --------------------------------------------------------------------------
  logic          offer_valid;
  logic [3:0]    offer_core;
  private_best_t offer;
  private_best_t offer_holder;
  logic          offer_wins;

  always_ff @(posedge clk) begin
    if (clear)
      offer_valid <= 1'b0;
    else
      offer_valid <= state == STATE_MODIFY && compare && set_candidate.valid;
  end

  // The holder is taken at the write; no other event of the engine can change
  // that core's best in between.
  always_ff @(posedge clk) begin
    offer_core   <= current.core;
    offer        <= set_candidate;
    offer_holder <= current_best;
  end

  assign offer_wins   = !offer_holder.valid
                     || offer.level < offer_holder.level
                     || (offer.level == offer_holder.level && offer.id < offer_holder.id);

  // --------------------------------------------------------------------------
  // Private bests and masks
  // --------------------------------------------------------------------------
  // A rebuild masks the old best until it ends, and a granted private winner
  // stays masked until its own TAKE has rebuilt the best.
  always_ff @(posedge clk) begin
    if (clear) begin
      private_best <= '0;
      private_mask <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (offer_valid && offer_core == 4'(c) && offer_wins)
          private_best[c] <= offer;
        if (rebuild_done && current.core == 4'(c))
          private_best[c] <= word_held_last ? word_best : '0;

        if (take_request && take_core == 4'(c))
          private_mask[c] <= 1'b1;
        else if (state == STATE_MODIFY && current.core == 4'(c) && rebuild)
          private_mask[c] <= 1'b1;
        else if (rebuild_done && current.core == 4'(c) && !take_pending[c])
          private_mask[c] <= 1'b0;
      end
    end
  end

  // An event still waiting for the best's own ID masks the best, so that an
  // activation never overtakes an older PRIVATE_SET, PRIVATE_CLEAR or write
  // of that interrupt.
  private_event_t [7:0] waiting;
  logic [7:0]           waiting_names;
  logic [CORES-1:0]     waiting_mask;

  always_comb begin
    waiting[4:0] = receive_waiting;
    waiting[5]   = receive_hold;
    waiting[6]   = update_hold;
    waiting[7]   = current;
    waiting[7].valid = state != STATE_IDLE;
  end

  always_comb begin
    for (int e = 0; e < 8; e++)
      waiting_names[e] = waiting[e].valid
                      && (waiting[e].kind == PRIVATE_EVENT_SET || waiting[e].kind == PRIVATE_EVENT_CLEAR
                          || waiting[e].kind == PRIVATE_EVENT_WRITE)
                      && private_best[waiting[e].core].valid
                      && private_best[waiting[e].core].id == waiting[e].id;
  end

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      waiting_mask[c] = 1'b0;
      for (int e = 0; e < 8; e++)
        if (waiting_names[e] && waiting[e].core == 4'(c))
          waiting_mask[c] = 1'b1;
    end
  end

  // Registered, so the mask lags an arriving event by one cycle
  always_ff @(posedge clk) begin
    if (clear)
      winner_mask <= '0;
    else
      winner_mask <= private_mask | waiting_mask;
  end

  // Direct delivery waits while a core's private best may still change
  always_comb begin
    for (int c = 0; c < CORES; c++)
      private_block[c] = winner_mask[c] || take_pending[c]
                      || (state != STATE_IDLE && current.core == 4'(c))
                      || (offer_valid && offer_core == 4'(c))
                      || (receive_hold.valid && receive_hold.core == 4'(c) && receive_hold.kind == PRIVATE_EVENT_SET);
  end

  // --------------------------------------------------------------------------
  // READ_DATA
  // --------------------------------------------------------------------------
  always_comb begin
    notify_push       = '0;
    notify_push.valid = state == STATE_MODIFY && current.kind == PRIVATE_EVENT_READ;
    notify_push.op    = NOTIFY_READ_DATA;
    notify_push.data  = {16'd0, old_entry};
  end

endmodule
