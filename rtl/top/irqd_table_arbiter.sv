// ============================================================================
// irqd_table_arbiter.sv : one configuration table access a cycle
// ============================================================================

module irqd_table_arbiter
  import irqd_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // Enables
  input  logic        table_enable,
  input  logic        line_enable,

  // Lookups
  input  logic        message_valid,
  input  logic [10:0] message_id,
  output logic        message_take,
  input  logic        line_valid,
  input  logic [7:0]  line_id,
  input  logic [2:0]  line_code,
  output logic        line_take,

  // Active-state write-backs
  input  logic        writeback_valid,
  input  logic [10:0] writeback_id,
  input  logic        writeback_active,
  output logic        writeback_take,

  // Register accesses and retarget steps
  input  logic        retarget_valid,
  input  slot_t       retarget_slot,
  output logic        retarget_take,
  input  logic        register_valid,
  input  slot_t       register_slot,
  output logic        register_take,

  // Pipeline state
  input  logic        hold,
  input  logic        decode_drop,
  input  logic        launch,

  // Issued slot
  output logic        issue_valid,
  output slot_t       issue_slot
);

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  logic message_request;
  logic line_request;
  logic lookup_request;
  logic writeback_request;
  logic control_request;
  logic other_request;
  logic space;
  logic open;

  assign message_request   = table_enable & message_valid;
  assign line_request      = table_enable & line_enable & line_valid;
  assign lookup_request    = message_request | line_request;
  assign writeback_request = table_enable & writeback_valid;
  assign control_request   = table_enable & (retarget_valid | register_valid);
  assign other_request     = writeback_request | control_request;

  // Every slot in flight may still need a launch queue entry. A slot counts
  // from its issue until its update goes onto the bus, or until it leaves
  // the decode stage without one.
  logic [2:0] occupancy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy
                 + {2'd0, issue_valid}
                 - {2'd0, decode_drop}
                 - {2'd0, launch};
    end
  end

  assign space = (occupancy < 3'd4);
  assign open  = space & ~hold;

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------
  // A write-back or register access that finds the port busy with lookups
  // lets two of them pass, as an ACTIVATED and ENDED pair may still cancel
  // in that time. From then on, until none of them waits, write-backs and
  // register accesses go first, and a waiting lookup takes the port after
  // two of them in a row. Between a write-back and a register access, and
  // between a message and a line event, the one served last yields. The
  // choice is made without the port being open, so the slot, and with it the
  // table address, does not wait on the occupancy and hold terms.
  logic [1:0] lookups_passed;
  logic [1:0] others_passed;
  logic       other_first;
  logic       lookup_due;
  logic       prefer_line;
  logic       prefer_control;
  logic       pick_lookup;
  logic       pick_line;
  logic       pick_control;
  logic       grant_lookup;
  logic       grant_other;
  logic       grant_line;
  logic       grant_control;

  assign other_first = (lookups_passed == 2'd2);
  assign lookup_due  = (others_passed == 2'd2);

  assign pick_lookup  = lookup_request & (~other_request | ~other_first | lookup_due);
  assign pick_line    = line_request & (prefer_line | ~message_request);
  assign pick_control = control_request & (prefer_control | ~writeback_request);

  assign grant_lookup  = open & pick_lookup;
  assign grant_other   = open & other_request & ~pick_lookup;
  assign grant_line    = grant_lookup & pick_line;
  assign grant_control = grant_other & pick_control;

  assign message_take   = grant_lookup & ~pick_line;
  assign line_take      = grant_line;
  assign writeback_take = grant_other & ~pick_control;
  assign retarget_take  = grant_control & retarget_valid;
  assign register_take  = grant_control & ~retarget_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookups_passed <= '0;
      others_passed  <= '0;
      prefer_line    <= 1'b0;
      prefer_control <= 1'b0;
    end else begin
      if (!other_request) begin
        lookups_passed <= '0;
      end else if (grant_lookup && !other_first) begin
        lookups_passed <= lookups_passed + 2'd1;
      end
      if (grant_lookup) begin
        prefer_line   <= ~grant_line;
        others_passed <= '0;
      end
      if (grant_other) begin
        prefer_control <= ~grant_control;
        others_passed  <= lookup_request ? others_passed + 2'd1 : 2'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot
  // --------------------------------------------------------------------------
  always_comb begin
    issue_valid = grant_lookup | grant_other;
    issue_slot  = '0;
    if (pick_lookup && !pick_line) begin
      issue_slot.kind = SLOT_LOOKUP;
      issue_slot.code = EVENT_SET;
      issue_slot.id   = message_id;
    end else if (pick_lookup) begin
      issue_slot.kind = SLOT_LOOKUP;
      issue_slot.code = line_code;
      issue_slot.id   = {3'd0, line_id};
    end else if (!pick_control) begin
      issue_slot.kind    = SLOT_WRITEBACK;
      issue_slot.id      = writeback_id;
      issue_slot.data[0] = writeback_active;
    end else if (retarget_valid) begin
      issue_slot = retarget_slot;
    end else begin
      issue_slot = register_slot;
    end
  end

endmodule
