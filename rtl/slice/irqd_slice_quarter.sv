// ============================================================================
// irqd_slice_quarter.sv : quarter tree, quarter bests and their masks
// ============================================================================

module irqd_slice_quarter
  import irqd_slice_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    clear,
  input  logic                                    test_mode,

  // Summary word written in slot cycle 2
  input  logic                                    word_valid,
  input  logic [3:0]                              word_core,
  input  logic [1:0]                              word_quarter,
  input  summary_entry_t [SUMMARY_ENTRIES-1:0]    word_entry,

  // Younger operations in flight
  input  logic                                    update_issue,
  input  slot_t                                   update_slot,
  input  slot_t                                   stage1,
  input  slot_t                                   stage2,
  input  slot_t                                   stage3,

  // TAKE granted in the last cycle, issuing now
  input  logic                                    pending_take,
  input  logic [3:0]                              pending_take_core,
  input  logic [10:0]                             pending_take_id,

  // Activation granted this cycle
  input  logic                                    grant_shared,
  input  logic [3:0]                              grant_core,
  input  logic [10:0]                             grant_id,

  output quarter_best_t [CORES-1:0][QUARTERS-1:0] quarter_best,
  output logic [CORES-1:0][QUARTERS-1:0]          quarter_mask
);

  // --------------------------------------------------------------------------
  // Quarter tree: 16 to 4 in slot cycle 3, 4 to 1 in cycle 4
  // --------------------------------------------------------------------------
  quarter_best_t [15:0] leaf;
  quarter_best_t [3:0]  level1;
  quarter_best_t [3:0]  part;
  logic                 part_valid;
  logic [3:0]           part_core;
  logic [1:0]           part_quarter;
  quarter_best_t        new_best;

  always_comb begin
    for (int j = 0; j < SUMMARY_ENTRIES; j++) begin
      summary_entry_t entry;
      quarter_best_t  value;
      entry           = word_entry[j];
      value.valid     = entry.valid;
      value.level     = entry.level;
      value.group_bit = entry.group_bit;
      value.position  = {4'(j), entry.index};
      leaf[j]         = value;
    end
    for (int j = 0; j < 4; j++)
      level1[j] = quarter_pick4({leaf[4*j+3], leaf[4*j+2], leaf[4*j+1], leaf[4*j]});
  end

  always_ff @(posedge clk) begin
    if (clear)
      part_valid <= 1'b0;
    else
      part_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    part         <= level1;
    part_core    <= word_core;
    part_quarter <= word_quarter;
  end

  assign new_best = quarter_pick4(part);

  // --------------------------------------------------------------------------
  // Mask of the new quarter best
  // --------------------------------------------------------------------------
  // The new best stays masked while a younger CLEAR, PRIORITY or TAKE names it
  logic [10:0] new_id;
  logic        issue_new_names;
  logic        stage1_names;
  logic        stage2_names;
  logic        stage3_names;
  logic        grant_names;
  logic        new_masked;

  assign new_id = {part_quarter, new_best.position};

  assign issue_new_names = update_issue && update_slot.core == part_core
                        && ((update_slot.mask_first && update_slot.first_id == new_id)
                         || (update_slot.mask_second && update_slot.second_id == new_id));

  assign stage1_names = stage1.valid && stage1.core == part_core
                     && ((stage1.mask_first && stage1.first_id == new_id)
                      || (stage1.mask_second && stage1.second_id == new_id));

  assign stage2_names = stage2.valid && stage2.core == part_core
                     && ((stage2.mask_first && stage2.first_id == new_id)
                      || (stage2.mask_second && stage2.second_id == new_id));

  assign stage3_names = stage3.valid && stage3.core == part_core
                     && ((stage3.mask_first && stage3.first_id == new_id)
                      || (stage3.mask_second && stage3.second_id == new_id));

  assign grant_names = (grant_shared && grant_core == part_core && grant_id == new_id)
                    || (pending_take && pending_take_core == part_core && pending_take_id == new_id);

  assign new_masked = new_best.valid && (issue_new_names || stage1_names || stage2_names || stage3_names || grant_names);

  // --------------------------------------------------------------------------
  // Mask of an update at issue
  // --------------------------------------------------------------------------
  // The mask is set at issue, and a grant checks the mask of its own cycle, so
  // an ID that a CLEAR found set is never activated after it. Every core's
  // best in the slot's quarter is compared side by side, so the slot's core
  // only enables the mask bits.
  logic [CORES-1:0] core_names;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      quarter_best_t [QUARTERS-1:0] row;
      quarter_best_t                best;
      logic [10:0]                  id;
      row           = quarter_best[c];
      best          = row[update_slot.group[5:4]];
      id            = {update_slot.group[5:4], best.position};
      core_names[c] = best.valid
                   && ((update_slot.mask_first && update_slot.first_id == id)
                    || (update_slot.mask_second && update_slot.second_id == id));
    end
  end

  // --------------------------------------------------------------------------
  // Quarter best banks, one clock gate per core
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < CORES; c++) begin : g_core
    logic                         bank_enable;
    logic                         bank_clk;
    quarter_best_t [QUARTERS-1:0] bank;

    assign bank_enable = clear || (part_valid && part_core == 4'(c));

    irqd_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (bank_enable),
      .test_mode (test_mode),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (clear)
        bank <= '0;
      else
        for (int q = 0; q < QUARTERS; q++)
          if (part_quarter == 2'(q))
            bank[q] <= new_best;
    end

    assign quarter_best[c] = bank;

    for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
      logic written;
      logic granted;
      logic named;

      assign written = part_valid && part_core == 4'(c) && part_quarter == 2'(q);
      assign granted = grant_shared && grant_core == 4'(c) && grant_id[10:9] == 2'(q);
      assign named   = update_issue && core_names[c] && update_slot.core == 4'(c) && update_slot.group[5:4] == 2'(q);

      always_ff @(posedge clk) begin
        if (clear)
          quarter_mask[c][q] <= 1'b0;
        else if (written)
          quarter_mask[c][q] <= new_masked;
        else if (granted || named)
          quarter_mask[c][q] <= 1'b1;
      end
    end
  end

endmodule
