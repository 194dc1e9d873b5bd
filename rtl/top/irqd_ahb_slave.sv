// ============================================================================
// irqd_ahb_slave.sv : AHB-Lite register slave in the fabric clock
// ============================================================================

module irqd_ahb_slave
  import irqd_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        fabric_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [17:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Main-domain state, synchronized
  input  logic [3:0]  status,
  input  logic        main_ready,
  input  logic        crossing_reset,

  // Register handshake
  output logic        request_valid,
  output logic [48:0] request_data,
  input  logic        request_busy,
  input  logic        response_valid,
  input  logic [32:0] response_data
);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic [3:0]  decoded_register;
  logic [11:0] decoded_index;
  logic [5:0]  word_address;
  logic        legal_size;

  assign word_address = ahb_haddr[7:2];
  assign legal_size   = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);

  always_comb begin
    decoded_register = REGISTER_NONE;
    decoded_index    = '0;
    if (ahb_haddr[17:8] == 10'd0) begin
      case (word_address)
        6'd0:    decoded_register = REGISTER_STATUS;
        6'd1:    decoded_register = REGISTER_BIST_CONTROL;
        6'd2:    decoded_register = REGISTER_REJECT_COUNT;
        6'd3:    decoded_register = REGISTER_SET_PENDING;
        6'd4:    decoded_register = REGISTER_CLEAR_PENDING;
        default: begin
          if ((word_address >= 6'd16) && (word_address <= 6'd34)) begin
            decoded_register = REGISTER_BIST_RESULT;
            decoded_index    = {6'd0, word_address - 6'd16};
          end
        end
      endcase
    end else if (ahb_haddr[17:11] == 7'd2) begin
      decoded_register = REGISTER_TRANSLATION;
      decoded_index    = {3'd0, ahb_haddr[10:2]};
    end else if (ahb_haddr[17:13] == 5'd1) begin
      decoded_register = REGISTER_CONFIG;
      decoded_index    = {1'b0, ahb_haddr[12:2]};
    end else if (ahb_haddr[17:13] == 5'd2) begin
      decoded_register = REGISTER_PRIVATE;
      decoded_index    = {1'b0, ahb_haddr[12:2]};
    end else if (ahb_haddr[17:14] == 4'd4) begin
      decoded_register = REGISTER_PENDING;
      decoded_index    = ahb_haddr[13:2];
    end
  end

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  logic        ready_q;
  logic [1:0]  settle_count;
  logic        settled;
  logic        transfer;
  logic [3:0]  register_q;
  logic [11:0] index_q;
  logic        write_q;

  // --------------------------------------------------------------------------
  // Settling after reset
  // --------------------------------------------------------------------------
  // The synchronized main-domain state is valid a few cycles after this
  // domain leaves reset. Until then the slave holds HREADYOUT low, so that an
  // access in the first cycle after fabric_rst_n rises waits and is then
  // served. While the reset pin itself is low, HREADYOUT is high.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled       = (settle_count == 2'd3);
  assign ahb_hreadyout = ~fabric_rst_n | (ready_q & settled);

  assign transfer = settled & ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state      <= STATE_IDLE;
      register_q <= REGISTER_NONE;
      index_q    <= '0;
      write_q    <= 1'b0;
      ready_q    <= 1'b1;
      ahb_hresp  <= 1'b0;
      ahb_hrdata <= '0;
    end else if (transfer) begin
      register_q <= decoded_register;
      index_q    <= decoded_index;
      write_q    <= ahb_hwrite;
      ahb_hrdata <= '0;
      if (!legal_size || (decoded_register == REGISTER_NONE)) begin
        state     <= STATE_ERROR_FIRST;
        ready_q   <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (decoded_register == REGISTER_STATUS) begin
        state      <= STATE_IDLE;
        ready_q    <= 1'b1;
        ahb_hresp  <= 1'b0;
        ahb_hrdata <= ahb_hwrite ? 32'd0 : {28'd0, status};
      end else if (!main_ready || crossing_reset) begin
        state     <= STATE_ERROR_FIRST;
        ready_q   <= 1'b0;
        ahb_hresp <= 1'b1;
      end else begin
        state     <= STATE_LAUNCH;
        ready_q   <= 1'b0;
        ahb_hresp <= 1'b0;
      end
    end else begin
      case (state)
        STATE_LAUNCH: begin
          if (crossing_reset) begin
            state     <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!request_busy) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (response_valid && !response_data[32]) begin
            state      <= STATE_IDLE;
            ready_q    <= 1'b1;
            ahb_hrdata <= response_data[31:0];
          end else if (response_valid || crossing_reset) begin
            state     <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end
        STATE_ERROR_FIRST: begin
          state   <= STATE_ERROR_SECOND;
          ready_q <= 1'b1;
        end
        default: begin
          state     <= STATE_IDLE;
          ready_q   <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // Write data is taken in the first data-phase cycle
  assign request_valid = (state == STATE_LAUNCH) && !crossing_reset;
  assign request_data  = {register_q, index_q, write_q, ahb_hwdata};

endmodule
