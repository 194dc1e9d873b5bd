// ============================================================================
// irqd_slice_loop.sv : slot cycles 1 and 2 on the loop SRAMs
// ============================================================================

module irqd_slice_loop
  import irqd_slice_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clear,

  // Slot in cycle 0
  input  slot_t                                issue_slot,
  input  logic                                 read_pending,
  input  logic                                 read_mirror,
  input  logic [7:0]                           read_pending_address,
  input  logic [5:0]                           read_mirror_address,

  // u_pending
  output logic                                 pending_ce,
  output logic                                 pending_write,
  output logic [7:0]                           pending_address,
  output logic [PENDING_WIDTH-1:0]             pending_write_data,
  input  logic [PENDING_WIDTH-1:0]             pending_read_data,

  // u_mirror
  output logic                                 mirror_ce,
  output logic                                 mirror_write,
  output logic [5:0]                           mirror_address,
  output logic [MIRROR_WIDTH-1:0]              mirror_write_data,
  input  logic [MIRROR_WIDTH-1:0]              mirror_read_data,

  // u_summary
  output logic                                 summary_ce,
  output logic                                 summary_write,
  output logic [5:0]                           summary_address,
  output logic [SUMMARY_WIDTH-1:0]             summary_write_data,
  input  logic [SUMMARY_WIDTH-1:0]             summary_read_data,

  // Pipeline state
  output slot_t                                stage1,
  output slot_t                                stage2,
  output slot_t                                stage3,
  output logic                                 word_valid,
  output logic [3:0]                           word_core,
  output logic [1:0]                           word_quarter,
  output summary_entry_t [SUMMARY_ENTRIES-1:0] word_entry,

  // Levels brought in by operations in cycles 1 to 5
  output logic [4:0]                           flight_valid,
  output logic [4:0]                           flight_block,
  output logic [4:0][3:0]                      flight_core,
  output logic [4:0][6:0]                      flight_level,

  // READ_DATA and CLEARED
  output notify_t                              notify_push
);

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  summary_entry_t [7:0]                 partial;
  summary_entry_t [7:0]                 next_partial;
  logic                                 second_old;
  logic                                 next_second_old;
  logic [31:0]                          follow_word;
  logic                                 stage3_brings;
  logic                                 stage3_block;
  logic                                 stage4_block;
  logic                                 stage5_block;
  logic                                 stage5_brings;
  logic [3:0]                           stage5_core;
  logic [6:0]                           stage5_level;
  logic [3:0]                           stage3_core;
  logic [6:0]                           stage3_level;
  logic                                 stage4_brings;
  logic [3:0]                           stage4_core;
  logic [6:0]                           stage4_level;
  summary_entry_t [SUMMARY_ENTRIES-1:0] new_word;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= issue_slot;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  always_ff @(posedge clk) begin
    partial    <= next_partial;
    second_old <= next_second_old;
  end

  // --------------------------------------------------------------------------
  // Cycle 0 reads, cycle 1 and 2 writes
  // --------------------------------------------------------------------------
  // Slots issue two cycles apart, so a cycle 0 read never meets a cycle 1
  // write on one macro.
  logic [PENDING_WIDTH-1:0] merged_word;
  logic [MIRROR_WIDTH-1:0]  new_mirror;

  assign pending_ce         = read_pending || stage1.pending_write;
  assign pending_write      = stage1.pending_write;
  assign pending_address    = stage1.pending_write ? {stage1.core, stage1.block} : read_pending_address;
  assign pending_write_data = merged_word;

  assign mirror_ce          = read_mirror || stage1.mirror_write;
  assign mirror_write       = stage1.mirror_write;
  assign mirror_address     = stage1.mirror_write ? stage1.group : read_mirror_address;
  assign mirror_write_data  = new_mirror;

  assign summary_ce         = stage1.summary_update || stage2.summary_update;
  assign summary_write      = stage2.summary_update;
  assign summary_address    = stage2.summary_update ? {stage2.core, stage2.group[5:4]} : {stage1.core, stage1.group[5:4]};
  assign summary_write_data = new_word;

  // --------------------------------------------------------------------------
  // Cycle 1: pending merge
  // --------------------------------------------------------------------------
  logic [PENDING_WIDTH-1:0] after_first;
  logic                     first_old;

  always_comb begin
    for (int k = 0; k < PENDING_WIDTH; k++) begin
      after_first[k] = pending_read_data[k];
      if (stage1.first_valid && stage1.first_bit == 7'(k))
        after_first[k] = stage1.first_set;
      merged_word[k] = after_first[k];
      if (stage1.second_valid && stage1.second_bit == 7'(k))
        merged_word[k] = stage1.second_set;
    end
  end

  assign first_old       = pending_read_data[stage1.first_bit];
  assign next_second_old = after_first[stage1.second_bit];

  always_ff @(posedge clk) begin
    if (stage1.follow_on)
      follow_word <= merged_word[32*stage1.follow_index +: 32];
  end

  // --------------------------------------------------------------------------
  // Cycle 1: mirror entry write
  // --------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < GROUP_SIZE; k++) begin
      new_mirror[8*k +: 8] = mirror_read_data[8*k +: 8];
      if (stage1.first_mirror && stage1.first_id[4:0] == 5'(k))
        new_mirror[8*k +: 8] = stage1.first_value;
      if (stage1.second_mirror && stage1.second_id[4:0] == 5'(k))
        new_mirror[8*k +: 8] = stage1.second_value;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: tree, 32 to 8
  // --------------------------------------------------------------------------
  logic [31:0]           group_bits;
  summary_entry_t [31:0] leaf;

  // The tree applies the bit operations to the group's 32 bits itself, so its
  // path from the macro does not pass the 128-bit merge.
  logic [31:0] old_group;
  logic [31:0] first_mask;
  logic [31:0] second_mask;
  logic [31:0] merged_group;

  // The bit masks are decoded in cycle 0 and registered with the slot
  logic [31:0] exclude_mask;

  always_ff @(posedge clk) begin
    for (int k = 0; k < GROUP_SIZE; k++) begin
      first_mask[k]   <= issue_slot.first_valid && issue_slot.first_bit == {issue_slot.group[1:0], 5'(k)};
      second_mask[k]  <= issue_slot.second_valid && issue_slot.second_bit == {issue_slot.group[1:0], 5'(k)};
      exclude_mask[k] <= issue_slot.exclude_valid && issue_slot.exclude_index == 5'(k);
    end
  end

  assign old_group = pending_read_data[32*stage1.group[1:0] +: 32];

  always_comb begin
    for (int k = 0; k < GROUP_SIZE; k++) begin
      if (second_mask[k])
        merged_group[k] = stage1.second_set;
      else if (first_mask[k])
        merged_group[k] = stage1.first_set;
      else
        merged_group[k] = old_group[k];
    end
  end

  assign group_bits = stage1.from_register ? follow_word : merged_group;

  always_comb begin
    for (int k = 0; k < GROUP_SIZE; k++) begin
      mirror_entry_t  entry;
      summary_entry_t value;
      entry           = new_mirror[8*k +: 8];
      value.spare     = 2'd0;
      value.valid     = group_bits[k] && !exclude_mask[k];
      value.group_bit = entry.group_bit;
      value.level     = entry.level;
      value.index     = 5'(k);
      leaf[k]         = value;
    end
    for (int k = 0; k < 8; k++)
      next_partial[k] = summary_pick4({leaf[4*k+3], leaf[4*k+2], leaf[4*k+1], leaf[4*k]});
  end

  // --------------------------------------------------------------------------
  // Cycle 2: tree, 8 to 1, summary entry replace
  // --------------------------------------------------------------------------
  // Each old entry is compared with the SET candidates side by side, so the
  // replace adds no multiplexer in front of the comparison.
  summary_entry_t [SUMMARY_ENTRIES-1:0] old_word;
  summary_entry_t                       tree_value;
  logic [SUMMARY_ENTRIES-1:0]           first_hit;
  logic [SUMMARY_ENTRIES-1:0]           other_hit;
  logic [SUMMARY_ENTRIES-1:0]           first_beats;
  logic [SUMMARY_ENTRIES-1:0]           other_beats;

  assign old_word = summary_read_data;

  // Eight-way node, with the SET candidate compared against every input
  // beside it
  logic [7:0]      partial_valid;
  logic [7:0][6:0] partial_level;
  logic [7:0]      candidate_beats;
  logic [7:0]      tree_choice;
  summary_entry_t  tree_best;
  logic            tree_beaten;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      partial_valid[k]   = partial[k].valid;
      partial_level[k]   = partial[k].level;
      candidate_beats[k] = summary_beats(stage2.candidate, partial[k]);
    end
  end

  assign tree_choice = pick8(partial_valid, partial_level);
  assign tree_beaten = |(tree_choice & candidate_beats) || (tree_choice == '0 && stage2.candidate.valid);

  always_comb begin
    tree_best = '0;
    for (int k = 0; k < 8; k++)
      if (tree_choice[k])
        tree_best = tree_best | partial[k];
  end

  assign tree_value = tree_beaten ? stage2.candidate : tree_best;

  always_comb begin
    for (int j = 0; j < SUMMARY_ENTRIES; j++) begin
      first_hit[j]   = stage2.entry_mode != ENTRY_KEEP && stage2.group[3:0] == 4'(j);
      other_hit[j]   = stage2.other_valid && stage2.other_entry == 4'(j);
      first_beats[j] = summary_beats(stage2.candidate, old_word[j]);
      other_beats[j] = summary_beats(stage2.other_candidate, old_word[j]);
    end
  end

  always_comb begin
    for (int j = 0; j < SUMMARY_ENTRIES; j++) begin
      if (first_hit[j] && stage2.entry_mode == ENTRY_TREE)
        new_word[j] = tree_value;
      else if (first_hit[j])
        new_word[j] = first_beats[j] ? stage2.candidate : old_word[j];
      else if (other_hit[j])
        new_word[j] = other_beats[j] ? stage2.other_candidate : old_word[j];
      else
        new_word[j] = old_word[j];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3 input: the word just written
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear)
      word_valid <= 1'b0;
    else
      word_valid <= stage2.summary_update;
  end

  always_ff @(posedge clk) begin
    word_core    <= stage2.core;
    word_quarter <= stage2.group[5:4];
    word_entry   <= new_word;
  end

  // --------------------------------------------------------------------------
  // Levels in flight
  // --------------------------------------------------------------------------
  function automatic logic uncovers(slot_t slot);
    return slot.valid && !slot.is_take && (slot.mask_first || slot.mask_second);
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      stage3_brings <= 1'b0;
      stage4_brings <= 1'b0;
      stage3_block  <= 1'b0;
      stage4_block  <= 1'b0;
      stage5_brings <= 1'b0;
      stage5_block  <= 1'b0;
    end else begin
      stage5_brings <= stage4_brings;
      stage5_block  <= stage4_block;
      stage3_brings <= stage2.valid && stage2.brings_level;
      stage4_brings <= stage3_brings;
      stage3_block  <= uncovers(stage2);
      stage4_block  <= stage3_block;
    end
  end

  always_ff @(posedge clk) begin
    stage3_core  <= stage2.core;
    stage3_level <= stage2.brought_level;
    stage4_core  <= stage3_core;
    stage4_level <= stage3_level;
    stage5_core  <= stage4_core;
    stage5_level <= stage4_level;
  end

  assign flight_valid    = {stage5_brings, stage4_brings, stage3_brings,
                            stage2.valid && stage2.brings_level,
                            stage1.valid && stage1.brings_level};
  assign flight_block    = {stage5_block, stage4_block, stage3_block, uncovers(stage2), uncovers(stage1)};
  assign flight_core     = {stage5_core, stage4_core, stage3_core, stage2.core, stage1.core};
  assign flight_level    = {stage5_level, stage4_level, stage3_level, stage2.brought_level, stage1.brought_level};

  // --------------------------------------------------------------------------
  // Notifications
  // --------------------------------------------------------------------------
  // The first CLEAR or a READ reports in cycle 1, the second CLEAR of a pair
  // in cycle 2. Slots are two cycles apart, so at most one push a cycle.
  always_comb begin
    notify_push = '0;
    if (stage1.valid && stage1.read_request) begin
      notify_push.valid = 1'b1;
      notify_push.op    = irqd_pkg::NOTIFY_READ_DATA;
      notify_push.data  = group_bits;
    end else if (stage1.valid && stage1.first_report) begin
      notify_push.valid = 1'b1;
      notify_push.op    = irqd_pkg::NOTIFY_CLEARED;
      notify_push.data  = {16'd0, first_old, stage1.core, stage1.first_id};
    end else if (stage2.valid && stage2.second_report) begin
      notify_push.valid = 1'b1;
      notify_push.op    = irqd_pkg::NOTIFY_CLEARED;
      notify_push.data  = {16'd0, second_old, stage2.core, stage2.second_id};
    end
  end

endmodule
