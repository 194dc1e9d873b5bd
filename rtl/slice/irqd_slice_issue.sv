// ============================================================================
// irqd_slice_issue.sv : slot issue and direct delivery
// ============================================================================

module irqd_slice_issue
  import irqd_pkg::*;
  import irqd_slice_pkg::*;
(
  input  logic                           clk,
  input  logic                           clear,

  // Merge register
  input  update_t                        merge_first,
  input  update_t                        merge_second,
  output logic                           merge_consume,

  // Core state for direct delivery
  input  candidate_t [CORES-1:0]         winner,
  input  logic [CORES-1:0][6:0]          threshold,
  input  logic [CORES-1:0]               direct_room,
  input  logic [CORES-1:0]               set_queued,
  input  logic [CORES-1:0]               queue_added,
  input  logic                           direct_free,
  input  logic                           direct_new,
  input  logic [3:0]                     direct_new_core,
  input  logic [CORES-1:0]               granted,
  input  logic [CORES-1:0][QUARTERS-1:0] quarter_mask,
  input  logic [CORES-1:0]               private_block,
  input  logic [4:0]                     flight_valid,
  input  logic [4:0]                     flight_block,
  input  logic [4:0][3:0]                flight_core,
  input  logic [4:0][6:0]                flight_level,

  // Direct delivery
  output logic                           direct_allocate,
  output logic [3:0]                     direct_core,
  output candidate_t                     direct_entry,

  // TAKE of a shared winner, granted in transmit arbitration
  output logic                           take_open,
  input  logic                           take_grant,
  input  logic [3:0]                     take_core,
  input  logic [10:0]                    take_id,
  output logic                           pending_take,
  output logic [3:0]                     pending_take_core,
  output logic [10:0]                    pending_take_id,

  // Notify entries reserved for READ_DATA and CLEARED
  input  logic [2:0]                     notify_credits,
  output logic [1:0]                     notify_reserve,

  // Private engine
  input  logic                           private_ready,
  output private_event_t                 private_update,

  // Slot in cycle 0, and the update slot with its issue
  output slot_t                          issue_slot,
  output logic                           read_pending,
  output logic                           read_mirror,
  output logic [7:0]                     read_pending_address,
  output logic [5:0]                     read_mirror_address,
  output slot_t                          update_slot,
  output logic                           issue_update
);

  // --------------------------------------------------------------------------
  // Update classes
  // --------------------------------------------------------------------------
  logic is_bit_update;
  logic is_slot_update;
  logic is_private_update;
  logic is_lone_set;

  assign is_bit_update     = merge_first.op == UPDATE_SET || merge_first.op == UPDATE_CLEAR;
  assign is_slot_update    = is_bit_update || merge_first.op == UPDATE_PRIORITY || merge_first.op == UPDATE_READ;
  assign is_private_update = merge_first.op == UPDATE_PRIVATE_WRITE || merge_first.op == UPDATE_PRIVATE_READ;
  assign is_lone_set       = merge_first.op == UPDATE_SET && !merge_second.valid;

  // --------------------------------------------------------------------------
  // Direct delivery check
  // --------------------------------------------------------------------------
  logic [3:0]       set_core;
  logic [6:0]       set_level;
  logic [10:0]      set_id;
  logic [CORES-1:0] core_ok;
  logic             beats_flight;
  logic             direct_ok;

  assign set_core  = merge_first.core;
  assign set_level = merge_first.data[6:0];
  assign set_id    = merge_first.id;

  // Every core is checked side by side and the SET's core then selects one
  // bit, so the core number does not steer the wide per-core state. The
  // level must be strictly lower than the winner's: the winner may be
  // granted in this same cycle, and the SET must then still be below it in
  // the delivery queue.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      candidate_t          holder;
      logic [QUARTERS-1:0] mask_row;
      holder     = winner[c];
      mask_row   = quarter_mask[c];
      core_ok[c] = (!holder.valid || set_level < holder.level)
                && set_level < threshold[c]
                && direct_room[c]
                && !set_queued[c]
                && !queue_added[c]
                && !granted[c]
                && !private_block[c]
                && !mask_row[set_id[10:9]]
                && !(direct_new && direct_new_core == 4'(c));
    end
  end

  // A CLEAR or PRIORITY in flight may uncover a better entry behind the one
  // it masks, so it holds off direct delivery to its core until its winner
  // is out.
  always_comb begin
    beats_flight = 1'b1;
    for (int s = 0; s < 5; s++) begin
      if (flight_valid[s] && flight_core[s] == set_core && set_level >= flight_level[s])
        beats_flight = 1'b0;
      if (flight_block[s] && flight_core[s] == set_core)
        beats_flight = 1'b0;
    end
  end

  assign direct_ok = merge_first.valid && is_lone_set
                  && beats_flight
                  && direct_free
                  && core_ok[set_core];

  // --------------------------------------------------------------------------
  // Update slot
  // --------------------------------------------------------------------------
  slot_t          follow_build;
  summary_entry_t first_candidate;
  summary_entry_t second_candidate;
  logic [1:0]     notify_need;
  logic           first_is_set;
  logic           second_is_set;
  logic           same_group;

  assign first_is_set  = merge_first.op == UPDATE_SET;
  assign second_is_set = merge_second.op == UPDATE_SET;
  assign same_group    = merge_first.id[10:5] == merge_second.id[10:5];

  always_comb begin
    first_candidate           = '0;
    first_candidate.valid     = 1'b1;
    first_candidate.group_bit = merge_first.data[DATA_GROUP_BIT];
    first_candidate.level     = merge_first.data[6:0];
    first_candidate.index     = merge_first.id[4:0];
    second_candidate           = '0;
    second_candidate.valid     = 1'b1;
    second_candidate.group_bit = merge_second.data[DATA_GROUP_BIT];
    second_candidate.level     = merge_second.data[6:0];
    second_candidate.index     = merge_second.id[4:0];
  end

  always_comb begin
    update_slot       = '0;
    update_slot.valid = 1'b1;
    update_slot.core  = merge_first.core;
    update_slot.block = merge_first.id[10:7];
    update_slot.group = merge_first.id[10:5];

    update_slot.first_id  = merge_first.id;
    update_slot.first_bit = merge_first.id[6:0];
    update_slot.second_id  = merge_second.id;
    update_slot.second_bit = merge_second.id[6:0];

    follow_build = '0;

    case (merge_first.op)
      UPDATE_SET,
      UPDATE_CLEAR: begin
        update_slot.pending_read   = 1'b1;
        update_slot.pending_write  = 1'b1;
        update_slot.summary_update = 1'b1;
        update_slot.first_valid    = 1'b1;
        update_slot.first_set      = first_is_set;
        update_slot.first_report   = !first_is_set && merge_first.data[DATA_REPORT_BIT];
        update_slot.second_valid   = merge_second.valid;
        update_slot.second_set     = second_is_set;
        update_slot.second_report  = merge_second.valid && !second_is_set && merge_second.data[DATA_REPORT_BIT];

        if (!merge_second.valid) begin
          // Lone SET or CLEAR
          if (first_is_set) begin
            update_slot.entry_mode    = ENTRY_COMPARE;
            update_slot.candidate     = first_candidate;
            update_slot.brings_level  = 1'b1;
            update_slot.brought_level = first_candidate.level;
          end else begin
            update_slot.mirror_read = 1'b1;
            update_slot.entry_mode  = ENTRY_TREE;
            update_slot.mask_first  = 1'b1;
          end
        end else if (first_is_set && second_is_set) begin
          // Two SETs compare with the old entries
          update_slot.entry_mode    = ENTRY_COMPARE;
          update_slot.brings_level  = 1'b1;
          update_slot.brought_level = (second_candidate.level < first_candidate.level) ? second_candidate.level
                                                                                       : first_candidate.level;
          if (same_group) begin
            if (merge_first.id == merge_second.id || summary_beats(second_candidate, first_candidate))
              update_slot.candidate = second_candidate;
            else
              update_slot.candidate = first_candidate;
          end else begin
            update_slot.candidate       = first_candidate;
            update_slot.other_valid     = 1'b1;
            update_slot.other_entry     = merge_second.id[8:5];
            update_slot.other_candidate = second_candidate;
          end
        end else if (same_group) begin
          // One tree for the group; a SET that survives joins after the tree
          update_slot.mirror_read = 1'b1;
          update_slot.entry_mode  = ENTRY_TREE;
          update_slot.mask_first  = !first_is_set;
          update_slot.mask_second = !second_is_set;
          if (first_is_set && merge_first.id != merge_second.id) begin
            update_slot.exclude_valid = 1'b1;
            update_slot.exclude_index = merge_first.id[4:0];
            update_slot.candidate     = first_candidate;
          end
          if (second_is_set) begin
            update_slot.exclude_valid = 1'b1;
            update_slot.exclude_index = merge_second.id[4:0];
            update_slot.candidate     = second_candidate;
          end
          update_slot.brings_level  = first_is_set || second_is_set;
          update_slot.brought_level = first_is_set ? first_candidate.level : second_candidate.level;
        end else if (first_is_set) begin
          // SET then CLEAR in two groups: the tree serves the CLEAR
          update_slot.group           = merge_second.id[10:5];
          update_slot.mirror_read     = 1'b1;
          update_slot.entry_mode      = ENTRY_TREE;
          update_slot.mask_second     = 1'b1;
          update_slot.other_valid     = 1'b1;
          update_slot.other_entry     = merge_first.id[8:5];
          update_slot.other_candidate = first_candidate;
          update_slot.brings_level    = 1'b1;
          update_slot.brought_level   = first_candidate.level;
        end else if (second_is_set) begin
          // CLEAR then SET in two groups
          update_slot.mirror_read     = 1'b1;
          update_slot.entry_mode      = ENTRY_TREE;
          update_slot.mask_first      = 1'b1;
          update_slot.other_valid     = 1'b1;
          update_slot.other_entry     = merge_second.id[8:5];
          update_slot.other_candidate = second_candidate;
          update_slot.brings_level    = 1'b1;
          update_slot.brought_level   = second_candidate.level;
        end else begin
          // Two CLEARs in two groups: the second group takes a follow-on slot
          update_slot.mirror_read  = 1'b1;
          update_slot.entry_mode   = ENTRY_TREE;
          update_slot.mask_first   = 1'b1;
          update_slot.mask_second  = 1'b1;
          update_slot.follow_on    = 1'b1;
          update_slot.follow_index = merge_second.id[6:5];

          follow_build.valid          = 1'b1;
          follow_build.core           = merge_first.core;
          follow_build.block          = merge_second.id[10:7];
          follow_build.group          = merge_second.id[10:5];
          follow_build.mirror_read    = 1'b1;
          follow_build.summary_update = 1'b1;
          follow_build.from_register  = 1'b1;
          follow_build.entry_mode     = ENTRY_TREE;
          follow_build.first_id       = merge_second.id;
          follow_build.mask_first     = 1'b1;
        end
      end

      default: begin
      end
    endcase

    // A SET also writes its priority into the mirror word that the slot
    // reads, so that a later recompute keeps it.
    if (is_bit_update) begin
      update_slot.first_mirror  = first_is_set && merge_first.id[10:5] == update_slot.group;
      update_slot.first_value   = {first_candidate.group_bit, first_candidate.level};
      update_slot.second_mirror = merge_second.valid && second_is_set && merge_second.id[10:5] == update_slot.group;
      update_slot.second_value  = {second_candidate.group_bit, second_candidate.level};
      update_slot.mirror_write  = update_slot.first_mirror || update_slot.second_mirror;
      update_slot.mirror_read   = update_slot.mirror_read || update_slot.mirror_write;
    end

    case (merge_first.op)
      UPDATE_PRIORITY: begin
        update_slot.mirror_read  = 1'b1;
        update_slot.mirror_write = 1'b1;
        update_slot.first_mirror = 1'b1;
        update_slot.first_value  = {merge_first.data[DATA_GROUP_BIT], merge_first.data[6:0]};
        if (merge_first.data[DATA_RECOMPUTE]) begin
          update_slot.pending_read   = 1'b1;
          update_slot.summary_update = 1'b1;
          update_slot.entry_mode     = ENTRY_TREE;
          update_slot.mask_first     = 1'b1;
          update_slot.brings_level   = 1'b1;
          update_slot.brought_level  = merge_first.data[6:0];
        end
      end

      UPDATE_READ: begin
        update_slot.pending_read = 1'b1;
        update_slot.read_request = 1'b1;
      end

      UPDATE_SET,
      UPDATE_CLEAR: begin
      end

      default: begin
        update_slot.valid = 1'b0;
      end
    endcase
  end

  assign notify_need = 2'(update_slot.first_report) + 2'(update_slot.second_report) + 2'(update_slot.read_request);

  // --------------------------------------------------------------------------
  // TAKE slot
  // --------------------------------------------------------------------------
  // A granted shared winner issues its TAKE in the next cycle, which the grant
  // has kept free.
  logic        take_held;
  logic [3:0]  take_held_core;
  logic [10:0] take_held_id;
  slot_t       take_slot;

  always_ff @(posedge clk) begin
    if (clear)
      take_held <= 1'b0;
    else
      take_held <= take_grant;
  end

  always_ff @(posedge clk) begin
    if (take_grant) begin
      take_held_core <= take_core;
      take_held_id   <= take_id;
    end
  end

  always_comb begin
    take_slot                = '0;
    take_slot.valid          = 1'b1;
    take_slot.core           = take_held_core;
    take_slot.block          = take_held_id[10:7];
    take_slot.group          = take_held_id[10:5];
    take_slot.pending_read   = 1'b1;
    take_slot.pending_write  = 1'b1;
    take_slot.mirror_read    = 1'b1;
    take_slot.summary_update = 1'b1;
    take_slot.first_valid    = 1'b1;
    take_slot.first_bit      = take_held_id[6:0];
    take_slot.first_id       = take_held_id;
    take_slot.entry_mode     = ENTRY_TREE;
    take_slot.mask_first     = 1'b1;
    take_slot.is_take        = 1'b1;
  end

  assign pending_take       = take_held;
  assign pending_take_core  = take_held_core;
  assign pending_take_id    = take_held_id;

  // --------------------------------------------------------------------------
  // Issue choice
  // --------------------------------------------------------------------------
  // A shared winner is granted only in a cycle in which no slot issues and
  // none is due in the next one. Its ACTIVATE leaves with the grant and its
  // TAKE issues in the next cycle, so every update accepted after the ACTIVATE
  // issues after the TAKE. A follow-on slot goes directly after its first
  // slot: a TAKE between them would be undone by the held word.
  slot_t follow_slot;
  logic  slot_issued;
  logic  prefer_take;
  logic  slot_open;
  logic  update_waits;
  logic  update_wants_slot;
  logic  issue_follow;
  logic  issue_take;

  assign slot_open         = !clear && !slot_issued;
  assign update_waits      = merge_first.valid && is_slot_update;
  assign update_wants_slot = update_waits && !direct_ok && {1'b0, notify_need} <= notify_credits;

  assign take_open    = !clear && !follow_slot.valid && !take_held
                     && (slot_issued ? (prefer_take || !update_waits) : !update_waits);
  assign issue_follow = slot_open && follow_slot.valid;
  assign issue_take   = slot_open && take_held;
  assign issue_update = slot_open && !follow_slot.valid && !take_held && update_wants_slot;

  always_comb begin
    if (issue_follow)
      issue_slot = follow_slot;
    else if (issue_take)
      issue_slot = take_slot;
    else if (issue_update)
      issue_slot = update_slot;
    else
      issue_slot = '0;
  end

  // The cycle 0 reads do not wait for the direct delivery check: a slot that
  // could issue reads its words, and a read that is not used writes nothing.
  logic read_update;

  assign read_update          = slot_open && !follow_slot.valid && !take_held && update_waits;
  assign read_pending         = issue_take || (read_update && update_slot.pending_read);
  assign read_mirror          = issue_follow || issue_take || (read_update && update_slot.mirror_read);
  assign read_pending_address = take_held ? {take_slot.core, take_slot.block} : {update_slot.core, update_slot.block};
  assign read_mirror_address  = follow_slot.valid ? follow_slot.group : (take_held ? take_slot.group : update_slot.group);

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_issued <= 1'b0;
      prefer_take <= 1'b0;
      follow_slot <= '0;
    end else begin
      slot_issued <= issue_follow || issue_take || issue_update;
      if (issue_take)
        prefer_take <= 1'b0;
      else if (issue_update)
        prefer_take <= 1'b1;
      if (issue_update && update_slot.follow_on)
        follow_slot <= follow_build;
      else if (issue_follow)
        follow_slot <= '0;
    end
  end

  assign notify_reserve = issue_update ? notify_need : 2'd0;

  // --------------------------------------------------------------------------
  // Merge register consumption
  // --------------------------------------------------------------------------
  logic private_go;
  logic drop_go;

  assign private_go = !clear && merge_first.valid && is_private_update && private_ready;
  assign drop_go    = !clear && merge_first.valid && !is_slot_update && !is_private_update;

  assign direct_allocate = !clear && direct_ok;
  assign merge_consume   = direct_allocate || issue_update || private_go || drop_go;

  always_comb begin
    direct_core             = set_core;
    direct_entry            = '0;
    direct_entry.valid      = 1'b1;
    direct_entry.level      = set_level;
    direct_entry.group_bit  = merge_first.data[DATA_GROUP_BIT];
    direct_entry.is_private = 1'b0;
    direct_entry.id         = set_id;
  end

  always_comb begin
    private_update              = '0;
    private_update.valid        = private_go;
    private_update.kind         = (merge_first.op == UPDATE_PRIVATE_READ) ? PRIVATE_EVENT_READ : PRIVATE_EVENT_WRITE;
    private_update.core         = merge_first.core;
    private_update.id           = merge_first.id[4:0];
    private_update.config_value = merge_first.data[8:0];
  end

endmodule
