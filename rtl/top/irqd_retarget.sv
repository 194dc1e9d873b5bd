// ============================================================================
// irqd_retarget.sv : moves a pending interrupt to its new core
// ============================================================================

module irqd_retarget
  import irqd_pkg::*;
  import irqd_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // Start from a CONFIG write that changed the target
  input  logic        start,
  input  logic [10:0] start_id,
  input  logic [5:0]  start_core,

  // Report from the old core's slice
  input  logic        cleared_valid,
  input  logic [15:0] cleared_data,

  // Table port slots
  output logic        slot_valid,
  output slot_t       slot,
  input  logic        slot_take,
  output logic        busy
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_WAIT,
    STATE_SET
  } state_t;

  state_t      state;
  logic [10:0] id;
  logic [5:0]  core;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      id    <= '0;
      core  <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_CLEAR;
            id    <= start_id;
            core  <= start_core;
          end
        end
        STATE_CLEAR: begin
          if (slot_take) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (cleared_valid && (cleared_data[14:0] == {core[3:0], id})) begin
            if (cleared_data[15]) begin
              state <= STATE_SET;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          if (slot_take) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // CLEAR with report to the old core, then a fresh lookup sends the SET
  always_comb begin
    slot       = '0;
    slot.id    = id;
    slot.core  = core;
    slot_valid = (state == STATE_CLEAR) | (state == STATE_SET);
    if (state == STATE_CLEAR) begin
      slot.kind                  = SLOT_UPDATE;
      slot.code                  = UPDATE_CLEAR;
      slot.data[DATA_REPORT_BIT] = 1'b1;
    end else begin
      slot.kind = SLOT_LOOKUP;
      slot.code = EVENT_SET;
    end
  end

  assign busy = (state != STATE_IDLE);

endmodule
