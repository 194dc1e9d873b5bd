// ============================================================================
// irqd_slice_pkg.sv : redistributor slice sizes and internal encodings
// ============================================================================

package irqd_slice_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // The smallest accepted depth, since the slice is above its cell estimate
  // at every depth
  localparam int DELIVERY_DEPTH  = 2;
  localparam int CORES           = 16;
  localparam int QUARTERS        = 4;
  localparam int GROUP_SIZE      = 32;
  localparam int SUMMARY_ENTRIES = 16;
  localparam int PRIVATE_WORDS   = 8;

  localparam int PENDING_WORDS = 256;
  localparam int MIRROR_WORDS  = 64;
  localparam int SUMMARY_WORDS = 64;
  localparam int PRIVATE_DEPTH = 128;

  localparam int PENDING_WIDTH = 128;
  localparam int MIRROR_WIDTH  = 256;
  localparam int SUMMARY_WIDTH = 256;
  localparam int PRIVATE_WIDTH = 64;

  // One counter sweeps every macro, so it runs over the deepest one
  localparam int SWEEP_CYCLES = PENDING_WORDS;

  // --------------------------------------------------------------------------
  // SRAM word formats
  // --------------------------------------------------------------------------
  // u_mirror: 32 entries a word, entry k at [8k +: 8]
  typedef struct packed {
    logic       group_bit;
    logic [6:0] level;
  } mirror_entry_t;

  // u_summary: 16 entries a word, entry k at [16k +: 16]
  typedef struct packed {
    logic [1:0] spare;
    logic       valid;
    logic       group_bit;
    logic [6:0] level;
    logic [4:0] index;
  } summary_entry_t;

  // u_private: 4 entries a word, entry k at [16k +: 16]; same layout as READ_DATA
  typedef struct packed {
    logic [4:0] spare;
    logic       active;
    logic       pending;
    logic       enable;
    logic       group_bit;
    logic [6:0] level;
  } private_entry_t;

  localparam logic [7:0]  MIRROR_ENTRY_IDLE  = {1'b0, 7'd127};
  localparam logic [15:0] PRIVATE_ENTRY_IDLE = {9'd0, 7'd127};

  // --------------------------------------------------------------------------
  // Selection records
  // --------------------------------------------------------------------------
  // Best entry of one summary word; position is {group within quarter, index}
  typedef struct packed {
    logic       valid;
    logic [6:0] level;
    logic       group_bit;
    logic [8:0] position;
  } quarter_best_t;

  // Private best of one core
  typedef struct packed {
    logic       valid;
    logic [6:0] level;
    logic       group_bit;
    logic [4:0] id;
  } private_best_t;

  // Winner of one core, shared or private; a held winner is not delivered
  typedef struct packed {
    logic        valid;
    logic        held;
    logic [6:0]  level;
    logic        group_bit;
    logic        is_private;
    logic [10:0] id;
  } candidate_t;

  // Delivery queue entry
  typedef struct packed {
    logic        valid;
    logic        is_private;
    logic [10:0] id;
    logic [6:0]  level;
  } delivery_entry_t;

  // Update as held in the input queue and the merge register
  typedef struct packed {
    logic        valid;
    logic [2:0]  op;
    logic [3:0]  core;
    logic [10:0] id;
    logic [15:0] data;
  } update_t;

  // --------------------------------------------------------------------------
  // Slot descriptor
  // --------------------------------------------------------------------------
  // Summary entry modes
  localparam logic [1:0] ENTRY_KEEP    = 2'd0;
  localparam logic [1:0] ENTRY_COMPARE = 2'd1;
  localparam logic [1:0] ENTRY_TREE    = 2'd2;

  // Built at issue and carried down the slot pipeline. The group is the
  // u_mirror address and the summary entry of the tree or first compare.
  typedef struct packed {
    logic           valid;
    logic [3:0]     core;
    logic [3:0]     block;
    logic [5:0]     group;
    logic           pending_read;
    logic           pending_write;
    logic           mirror_read;
    logic           mirror_write;
    logic           summary_update;
    logic           read_request;
    logic           is_take;
    logic           from_register;
    logic           follow_on;
    logic [1:0]     follow_index;
    logic           first_valid;
    logic           first_set;
    logic [6:0]     first_bit;
    logic           first_report;
    logic [10:0]    first_id;
    logic           second_valid;
    logic           second_set;
    logic [6:0]     second_bit;
    logic           second_report;
    logic [10:0]    second_id;
    logic           first_mirror;
    mirror_entry_t  first_value;
    logic           second_mirror;
    mirror_entry_t  second_value;
    logic [1:0]     entry_mode;
    logic           exclude_valid;
    logic [4:0]     exclude_index;
    summary_entry_t candidate;
    logic           other_valid;
    logic [3:0]     other_entry;
    summary_entry_t other_candidate;
    logic           mask_first;
    logic           mask_second;
    logic           brings_level;
    logic [6:0]     brought_level;
  } slot_t;

  // --------------------------------------------------------------------------
  // Private engine events
  // --------------------------------------------------------------------------
  localparam logic [2:0] PRIVATE_EVENT_SET   = 3'd0;
  localparam logic [2:0] PRIVATE_EVENT_CLEAR = 3'd1;
  localparam logic [2:0] PRIVATE_EVENT_TAKE  = 3'd2;
  localparam logic [2:0] PRIVATE_EVENT_ACK   = 3'd3;
  localparam logic [2:0] PRIVATE_EVENT_END   = 3'd4;
  localparam logic [2:0] PRIVATE_EVENT_WRITE = 3'd5;
  localparam logic [2:0] PRIVATE_EVENT_READ  = 3'd6;

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [3:0]  core;
    logic [4:0]  id;
    logic [8:0]  config_value;
  } private_event_t;

  // --------------------------------------------------------------------------
  // Notifications
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [1:0]  op;
    logic [31:0] data;
  } notify_t;

  // --------------------------------------------------------------------------
  // Selection order
  // --------------------------------------------------------------------------
  // A SET candidate against a summary entry of the same group
  function automatic logic summary_beats(summary_entry_t challenger, summary_entry_t holder);
    logic result;
    if (!challenger.valid)
      result = 1'b0;
    else if (!holder.valid)
      result = 1'b1;
    else if (challenger.level != holder.level)
      result = challenger.level < holder.level;
    else
      result = challenger.index < holder.index;
    return result;
  endfunction

  // Four-way node: all six comparisons run side by side. Inputs are in ID
  // order, so a later one wins only with a strictly lower level. The result
  // is one-hot, or zero when no input is valid.
  function automatic logic [3:0] pick4(logic [3:0] valid, logic [3:0][6:0] level);
    logic [3:0] wins;
    for (int i = 0; i < 4; i++) begin
      wins[i] = valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i && valid[j] && !(level[i] < level[j]))
          wins[i] = 1'b0;
        if (j > i && valid[j] && level[j] < level[i])
          wins[i] = 1'b0;
      end
    end
    return wins;
  endfunction

  // Eight-way node for the last tree level, built the same way
  function automatic logic [7:0] pick8(logic [7:0] valid, logic [7:0][6:0] level);
    logic [7:0] wins;
    for (int i = 0; i < 8; i++) begin
      wins[i] = valid[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i && valid[j] && !(level[i] < level[j]))
          wins[i] = 1'b0;
        if (j > i && valid[j] && level[j] < level[i])
          wins[i] = 1'b0;
      end
    end
    return wins;
  endfunction

  // One-hot multiplexers for the node results
  function automatic summary_entry_t summary_select4(summary_entry_t [3:0] item, logic [3:0] choice);
    summary_entry_t result;
    result = '0;
    for (int i = 0; i < 4; i++)
      if (choice[i])
        result = result | item[i];
    return result;
  endfunction

  function automatic quarter_best_t quarter_select4(quarter_best_t [3:0] item, logic [3:0] choice);
    quarter_best_t result;
    result = '0;
    for (int i = 0; i < 4; i++)
      if (choice[i])
        result = result | item[i];
    return result;
  endfunction

  function automatic summary_entry_t summary_pick4(summary_entry_t [3:0] item);
    logic [3:0]      valid;
    logic [3:0][6:0] level;
    for (int i = 0; i < 4; i++) begin
      valid[i] = item[i].valid;
      level[i] = item[i].level;
    end
    return summary_select4(item, pick4(valid, level));
  endfunction

  function automatic quarter_best_t quarter_pick4(quarter_best_t [3:0] item);
    logic [3:0]      valid;
    logic [3:0][6:0] level;
    for (int i = 0; i < 4; i++) begin
      valid[i] = item[i].valid;
      level[i] = item[i].level;
    end
    return quarter_select4(item, pick4(valid, level));
  endfunction

endpackage
