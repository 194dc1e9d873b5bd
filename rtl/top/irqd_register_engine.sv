// ============================================================================
// irqd_register_engine.sv : main-domain register accesses
// ============================================================================

module irqd_register_engine
  import irqd_pkg::*;
  import irqd_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ready,

  // Handshake, serving side
  input  logic        serve_valid,
  input  logic [48:0] serve_data,
  output logic        serve_idle,
  output logic        serve_done,
  output logic [32:0] serve_response,

  // Table port slots
  output logic        slot_valid,
  output slot_t       slot,
  input  logic        slot_take,
  input  logic        config_done,
  input  logic [31:0] config_data,
  input  logic        config_error,
  input  logic        retarget_busy,

  // Translation tables
  output logic        table_valid,
  output logic        table_write,
  output logic [8:0]  table_index,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data,

  // Slice read data
  input  logic        read_data_valid,
  input  logic [31:0] read_data,

  // Counters and BIST
  input  logic [15:0] reject_count,
  output logic        reject_clear,
  output logic        bist_start,
  output logic [4:0]  bist_index,
  input  logic [31:0] bist_result
);

  // --------------------------------------------------------------------------
  // Request fields
  // --------------------------------------------------------------------------
  logic [3:0]  request_register;
  logic [11:0] request_index;
  logic        request_write;
  logic [31:0] request_data;

  assign request_register = serve_data[48:45];
  assign request_index    = serve_data[44:33];
  assign request_write    = serve_data[32];
  assign request_data     = serve_data[31:0];

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SLOT,
    STATE_CONFIG,
    STATE_RETARGET,
    STATE_READ_DATA,
    STATE_TABLE
  } state_t;

  state_t      state;
  logic [3:0]  register_q;
  logic        write_q;

  assign serve_idle = (state == STATE_IDLE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state            <= STATE_IDLE;
      register_q       <= REGISTER_NONE;
      write_q          <= 1'b0;
      slot_valid       <= 1'b0;
      slot             <= '0;
      table_valid      <= 1'b0;
      table_write      <= 1'b0;
      table_index      <= '0;
      table_write_data <= '0;
      serve_done       <= 1'b0;
      serve_response   <= '0;
      reject_clear     <= 1'b0;
      bist_start       <= 1'b0;
      bist_index       <= '0;
    end else begin
      serve_done   <= 1'b0;
      table_valid  <= 1'b0;
      reject_clear <= 1'b0;
      bist_start   <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (serve_valid) begin
            register_q     <= request_register;
            write_q        <= request_write;
            serve_response <= '0;
            if (!ready) begin
              serve_done     <= 1'b1;
              serve_response <= {1'b1, 32'd0};
            end else begin
              case (request_register)
                REGISTER_BIST_CONTROL: begin
                  serve_done <= 1'b1;
                  bist_start <= request_write & request_data[0];
                end
                REGISTER_REJECT_COUNT: begin
                  serve_done     <= 1'b1;
                  reject_clear   <= request_write;
                  serve_response <= {17'd0, reject_count};
                end
                REGISTER_SET_PENDING,
                REGISTER_CLEAR_PENDING: begin
                  serve_done <= ~request_write;
                  slot_valid <= request_write;
                  if (request_write) begin
                    state <= STATE_SLOT;
                  end
                  slot       <= '0;
                  slot.kind  <= SLOT_LOOKUP;
                  slot.code  <= (request_register == REGISTER_SET_PENDING) ? EVENT_SET : EVENT_CLEAR;
                  slot.id    <= request_data[10:0];
                end
                REGISTER_BIST_RESULT: begin
                  bist_index <= request_index[4:0];
                  state      <= STATE_TABLE;
                end
                REGISTER_TRANSLATION: begin
                  state            <= STATE_TABLE;
                  table_valid      <= 1'b1;
                  table_write      <= request_write;
                  table_index      <= request_index[8:0];
                  table_write_data <= request_data;
                end
                REGISTER_CONFIG: begin
                  state      <= STATE_SLOT;
                  slot_valid <= 1'b1;
                  slot       <= '0;
                  slot.kind  <= request_write ? SLOT_CONFIG_WRITE : SLOT_CONFIG_READ;
                  slot.id    <= request_index[10:0];
                  slot.data  <= request_data[15:0];
                end
                REGISTER_PRIVATE: begin
                  state      <= STATE_SLOT;
                  slot_valid <= 1'b1;
                  slot       <= '0;
                  slot.kind  <= SLOT_UPDATE;
                  slot.code  <= request_write ? UPDATE_PRIVATE_WRITE : UPDATE_PRIVATE_READ;
                  slot.id    <= ID_BITS'(request_index[PRIVATE_ID_BITS-1:0]);
                  slot.core  <= request_index[10:PRIVATE_ID_BITS];
                  slot.data  <= request_write ? {7'd0, request_data[8:0]} : 16'd0;
                end
                REGISTER_PENDING: begin
                  serve_done <= request_write;
                  slot_valid <= ~request_write;
                  if (!request_write) begin
                    state <= STATE_SLOT;
                  end
                  slot       <= '0;
                  slot.kind  <= SLOT_UPDATE;
                  slot.code  <= UPDATE_READ;
                  slot.id    <= {request_index[5:0], 5'd0};
                  slot.core  <= request_index[11:6];
                end
                default: begin
                  serve_done     <= 1'b1;
                  serve_response <= {1'b1, 32'd0};
                end
              endcase
            end
          end
        end

        STATE_SLOT: begin
          if (slot_take) begin
            slot_valid <= 1'b0;
            if (register_q == REGISTER_CONFIG) begin
              state <= STATE_CONFIG;
            end else if (!write_q) begin
              state <= STATE_READ_DATA;
            end else begin
              state      <= STATE_IDLE;
              serve_done <= 1'b1;
            end
          end
        end

        STATE_CONFIG: begin
          if (config_done) begin
            serve_response <= {config_error, config_data};
            if (write_q) begin
              state <= STATE_RETARGET;
            end else begin
              state      <= STATE_IDLE;
              serve_done <= 1'b1;
            end
          end
        end

        // The write ends once a retarget it started has sent its SET
        STATE_RETARGET: begin
          if (!retarget_busy) begin
            state      <= STATE_IDLE;
            serve_done <= 1'b1;
          end
        end

        STATE_READ_DATA: begin
          if (read_data_valid) begin
            state          <= STATE_IDLE;
            serve_done     <= 1'b1;
            serve_response <= {1'b0, (register_q == REGISTER_PRIVATE) ? {16'd0, read_data[15:0]} : read_data};
          end
        end

        default: begin
          if (register_q == REGISTER_BIST_RESULT) begin
            state          <= STATE_IDLE;
            serve_done     <= 1'b1;
            serve_response <= {1'b0, bist_result};
          end else if (table_done) begin
            state          <= STATE_IDLE;
            serve_done     <= 1'b1;
            serve_response <= {1'b0, write_q ? 32'd0 : table_read_data};
          end
        end
      endcase
    end
  end

endmodule
