// ============================================================================
// irqd_slice_loop.sv : slot cycles 1 and 2 on the loop SRAMs
// ============================================================================

module irqd_slice_loop
  import irqd_slice_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  clear,

  // Slot in cycle 0
  input  slot_t                                 issue_slot,
  input  logic                                  read_pending,
  input  logic                                  read_mirror,
  input  logic [7:0]                            read_pending_address,
  input  logic [5:0]                            read_mirror_address,

  // u_pending
  output logic                                  pending_ce,
  output logic                                  pending_write,
  output logic [7:0]                            pending_address,
  output logic [PENDING_WIDTH-1:0]              pending_write_data,
  input  logic [PENDING_WIDTH-1:0]              pending_read_data,

  // u_mirror
  output logic                                  mirror_ce,
  output logic                                  mirror_write,
  output logic [5:0]                            mirror_address,
  output logic [MIRROR_WIDTH-1:0]               mirror_write_data,
  input  logic [MIRROR_WIDTH-1:0]               mirror_read_data,

  // u_summary
  output logic                                  summary_ce,
  output logic                                  summary_write,
  output logic [5:0]                            summary_address,
  output logic [SUMMARY_WIDTH-1:0]              summary_write_data,
  input  logic [SUMMARY_WIDTH-1:0]              summary_read_data,

  // Pipeline state
  output slot_t                                 stage1,
  output slot_t                                 stage2,
  output slot_t                                 stage3,
  output logic                                  word_valid,
  output logic [3:0]                            word_core,
  output logic [1:0]                            word_quarter,
  output summary_entry_t [SUMMARY_ENTRIES-1:0]  word_entry,

  // Levels brought in by operations in cycles 1 to 5
  output logic [4:0]                            flight_valid,
  output logic [4:0]                            flight_block,
  output logic [4:0][3:0]                       flight_core,
  output logic [4:0][6:0]                       flight_level,

  // READ_DATA and CLEARED
  output notify_t                               notify_push
);

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  summary_entry_t [7:0] partial;
  summary_entry_t [7:0] next_partial;
  logic                 second_old;
  logic                 next_second_old;
  logic [31:0]          follow_word;
  logic                 stage3_brings;
  logic                 stage3_block;
  logic                 stage4_block;
  logic                 stage5_block;
  logic                 stage5_brings;
  logic [3:0]           stage5_core;
  logic [6:0]           stage5_level;
  logic [3:0]           stage3_core;
  logic [6:0]           stage3_level;
  logic                 stage4_brings;
  logic [3:0]           stage4_core;
  logic [6:0]           stage4_level;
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
    after_first = pending_read_data;
    if (stage1.first_valid)
      after_first[stage1.first_bit] = stage1.first_set;
    merged_word = after_first;
    if (stage1.second_valid)
      merged_word[stage1.second_bit] = stage1.second_set;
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
    new_mirror = mirror_read_data;
    if (stage1.first_mirror)
      new_mirror[8*stage1.first_id[4:0] +: 8] = stage1.first_value;
    if (stage1.second_mirror)
      new_mirror[8*stage1.second_id[4:0] +: 8] = stage1.second_value;
  end

  // --------------------------------------------------------------------------
  // Cycle 1: tree, 32 to 8
  // --------------------------------------------------------------------------
  logic [31:0]           group_bits;
  summary_entry_t [31:0] leaf;

  assign group_bits = stage1.from_register ? follow_word : merged_word[32*stage1.group[1:0] +: 32];

  always_comb begin
    for (int k = 0; k < GROUP_SIZE; k++) begin
      mirror_entry_t  entry;
      summary_entry_t value;
      entry           = new_mirror[8*k +: 8];
      value.spare     = 2'd0;
      value.valid     = group_bits[k] && !(stage1.exclude_valid && stage1.exclude_index == 5'(k));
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
  summary_entry_t [1:0]                 half;
  logic                                 take_right;
  logic                                 beats_left;
  logic                                 beats_right;
  summary_entry_t                       tree_value;
  logic [SUMMARY_ENTRIES-1:0]           first_hit;
  logic [SUMMARY_ENTRIES-1:0]           other_hit;
  logic [SUMMARY_ENTRIES-1:0]           first_beats;
  logic [SUMMARY_ENTRIES-1:0]           other_beats;

  assign old_word = summary_read_data;

  assign half[0]     = summary_pick4(partial[3:0]);
  assign half[1]     = summary_pick4(partial[7:4]);
  assign take_right  = half[1].valid && (!half[0].valid || half[1].level < half[0].level);
  assign beats_left  = summary_beats(stage2.candidate, half[0]);
  assign beats_right = summary_beats(stage2.candidate, half[1]);

  always_comb begin
    if (take_right)
      tree_value = beats_right ? stage2.candidate : half[1];
    else
      tree_value = beats_left ? stage2.candidate : half[0];
  end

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
