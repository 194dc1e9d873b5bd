// ============================================================================
// irqd_lookup.sv : configuration read, SECDED correct and decode
// ============================================================================

module irqd_lookup
  import irqd_pkg::*;
  import irqd_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // Issued slot
  input  logic        issue_valid,
  input  slot_t       issue_slot,
  output logic        hold,
  output logic        decode_drop,
  output logic        idle,

  // Initialization sweep
  input  logic        sweep_active,
  input  logic [10:0] sweep_address,

  // Configuration SRAM
  output logic        config_ce,
  output logic        config_write,
  output logic [10:0] config_address,
  output logic [38:0] config_write_data,
  input  logic [38:0] config_read_data,

  // Decoded update
  output logic        update_valid,
  output update_t     update,

  // Register results
  output logic        register_done,
  output logic [31:0] register_read_data,
  output logic        register_error,

  // Retarget
  output logic        retarget_start,
  output logic [10:0] retarget_id,
  output logic [5:0]  retarget_core
);

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------
  logic  read_valid;
  slot_t read_slot;
  logic  read_uses_table;
  logic  read_modify;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_slot  <= '0;
    end else begin
      read_valid <= issue_valid;
      if (issue_valid) begin
        read_slot <= issue_slot;
      end
    end
  end

  assign read_uses_table = read_valid & (read_slot.kind != SLOT_UPDATE);
  assign read_modify     = read_valid & ((read_slot.kind == SLOT_WRITEBACK)
                                       | (read_slot.kind == SLOT_CONFIG_WRITE));
  assign hold            = read_modify;

  // --------------------------------------------------------------------------
  // Write half of a read-modify-write
  // --------------------------------------------------------------------------
  // Only the active bit is needed from the word just read. It is corrected
  // here from the syndrome alone, and the full correction waits a stage. A
  // write-back to a word with an uncorrectable error is skipped, and a CONFIG
  // write over one starts the entry again with the active bit clear.
  logic [6:0]  write_syndrome;
  logic        write_uncorrectable;
  logic        stored_active;
  logic        flip_active;
  logic        write_enable;
  logic [38:0] config_encoded;
  logic [38:0] modified_word;

  assign write_syndrome      = secded_syndrome(config_read_data);
  assign write_uncorrectable = secded_uncorrectable(write_syndrome);
  assign stored_active       = config_read_data[CONFIG_ACTIVE_BIT] ^ (write_syndrome == secded_column(CONFIG_ACTIVE_BIT));
  assign config_encoded      = secded_encode({16'd0, read_slot.data});

  always_comb begin
    if (read_slot.kind == SLOT_WRITEBACK) begin
      flip_active   = stored_active ^ read_slot.data[0];
      write_enable  = ~write_uncorrectable;
      modified_word = config_read_data ^ (flip_active ? ACTIVE_DELTA : 39'd0);
    end else begin
      flip_active   = stored_active & ~write_uncorrectable;
      write_enable  = 1'b1;
      modified_word = config_encoded ^ (flip_active ? ACTIVE_DELTA : 39'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Table port
  // --------------------------------------------------------------------------
  always_comb begin
    config_ce         = 1'b0;
    config_write      = 1'b0;
    config_address    = issue_slot.id;
    config_write_data = modified_word;
    if (sweep_active) begin
      config_ce         = 1'b1;
      config_write      = 1'b1;
      config_address    = sweep_address;
      config_write_data = CONFIG_SWEEP_WORD;
    end else if (read_modify) begin
      config_ce      = write_enable;
      config_write   = 1'b1;
      config_address = read_slot.id;
    end else if (issue_valid) begin
      config_ce = (issue_slot.kind != SLOT_UPDATE);
    end
  end

  // --------------------------------------------------------------------------
  // Correct stage
  // --------------------------------------------------------------------------
  logic        correct_valid;
  slot_t       correct_slot;
  logic [38:0] raw_word;
  logic [6:0]  syndrome;
  logic [16:0] corrected;
  logic        uncorrectable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      correct_valid <= 1'b0;
      correct_slot  <= '0;
      raw_word      <= '0;
    end else begin
      correct_valid <= read_valid;
      if (read_valid) begin
        correct_slot <= read_slot;
      end
      if (read_uses_table) begin
        raw_word <= config_read_data;
      end
    end
  end

  assign syndrome      = secded_syndrome(raw_word);
  assign uncorrectable = secded_uncorrectable(syndrome);

  always_comb begin
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      corrected[bit_index] = raw_word[bit_index] ^ (syndrome == secded_column(bit_index));
    end
  end

  // --------------------------------------------------------------------------
  // Decode stage
  // --------------------------------------------------------------------------
  logic        decode_valid;
  slot_t       decode_slot;
  logic [16:0] entry;
  logic        entry_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
      decode_slot  <= '0;
      entry        <= '0;
      entry_error  <= 1'b0;
    end else begin
      decode_valid <= correct_valid;
      if (correct_valid) begin
        decode_slot <= correct_slot;
        entry       <= corrected;
        entry_error <= uncorrectable & (correct_slot.kind != SLOT_UPDATE);
      end
    end
  end

  logic [6:0] old_priority;
  logic       old_group;
  logic       old_trigger;
  logic [5:0] old_target;
  logic [6:0] new_priority;
  logic       new_group;
  logic [5:0] new_target;
  logic        send_set;
  logic        send_clear;
  logic [15:0] set_data;
  logic [15:0] priority_data;
  logic       priority_changed;

  assign old_priority = entry[CONFIG_ENABLE_BIT] ? entry[6:0] : PRIORITY_IDLE;
  assign old_group    = entry[CONFIG_GROUP_BIT];
  assign old_trigger  = entry[CONFIG_TRIGGER_BIT];
  assign old_target   = entry[CONFIG_TARGET_LSB +: 6];

  assign new_priority = decode_slot.data[CONFIG_ENABLE_BIT] ? decode_slot.data[6:0] : PRIORITY_IDLE;
  assign new_group    = decode_slot.data[CONFIG_GROUP_BIT];
  assign new_target   = decode_slot.data[CONFIG_TARGET_LSB +: 6];

  // A falling or reasserted line acts only when it is level-triggered
  assign send_set = (decode_slot.code == EVENT_SET)
                  | (decode_slot.code == EVENT_RISE)
                  | ((decode_slot.code == EVENT_REASSERT) & old_trigger);
  assign send_clear = (decode_slot.code == EVENT_CLEAR)
                    | ((decode_slot.code == EVENT_FALL) & old_trigger);

  // update_data of SET and PRIORITY: [6:0] effective priority, [7] group
  assign set_data      = (16'(old_group) << DATA_GROUP_BIT) | (16'(old_priority) << DATA_PRIORITY_LSB);
  assign priority_data = (16'(new_group) << DATA_GROUP_BIT) | (16'(new_priority) << DATA_PRIORITY_LSB);

  assign priority_changed = entry_error
                          | (new_priority != old_priority)
                          | (new_group != old_group);

  always_comb begin
    update_valid       = 1'b0;
    update             = '0;
    update.id          = decode_slot.id;
    register_done      = 1'b0;
    register_read_data = {15'd0, entry};
    register_error     = 1'b0;
    retarget_start     = 1'b0;
    retarget_id        = decode_slot.id;
    retarget_core      = old_target;

    if (decode_valid) begin
      case (decode_slot.kind)
        SLOT_LOOKUP: begin
          update_valid                   = ~entry_error & (send_set | send_clear);
          update.slices                  = 4'b0001 << old_target[5:4];
          update.core                    = old_target[3:0];
          update.op                      = send_set ? UPDATE_SET : UPDATE_CLEAR;
          if (send_set) begin
            update.data = set_data;
          end
        end
        SLOT_CONFIG_READ: begin
          register_done  = 1'b1;
          register_error = entry_error;
        end
        SLOT_CONFIG_WRITE: begin
          register_done                       = 1'b1;
          update_valid                        = priority_changed;
          update.slices                       = 4'b1111;
          update.recompute                    = 4'b0001 << new_target[5:4];
          update.core                         = new_target[3:0];
          update.op                           = UPDATE_PRIORITY;
          update.data                         = priority_data;
          retarget_start                      = ~entry_error & (new_target != old_target);
        end
        SLOT_UPDATE: begin
          update_valid                         = 1'b1;
          update.slices                        = 4'b0001 << decode_slot.core[5:4];
          update.core                          = decode_slot.core[3:0];
          update.op                            = decode_slot.code;
          update.data                          = decode_slot.data;
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  assign decode_drop = decode_valid & ~update_valid;
  assign idle        = ~read_valid & ~correct_valid & ~decode_valid;

endmodule
