// ============================================================================
// irqd_tb_ahb_master.sv : single-transfer AHB-Lite master
// ============================================================================

module irqd_tb_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [17:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import irqd_tb_pkg::*;

  typedef enum int {IDLE, ADDRESS, DATA} state_t;

  // Requests are handed to the clocked process below, because a task called
  // from an initial block cannot drive the bus with nonblocking assignments.
  bit          request        = 0;
  bit          request_write  = 0;
  logic [17:0] request_address = '0;
  logic [31:0] request_data   = '0;
  logic [2:0]  request_size   = 3'b010;
  int          completed      = 0;
  int          response_status = RESPONSE_OKAY;
  logic [31:0] response_data  = '0;
  int          wait_cycles    = 0;
  int          wait_limit     = 4000;
  int          longest_wait   = 0;
  int          errors         = 0;
  bit          busy           = 0;
  state_t      state          = IDLE;

  // One slave on the bus, so its HREADYOUT is the bus HREADY. The slave can
  // stall an address phase this way right after its reset.
  assign hready = hreadyout;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hwdata = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (state != IDLE) begin
        response_status = RESPONSE_RESET;
        response_data   = '0;
        completed       = completed + 1;
      end
      state      = IDLE;
      hsel       <= 1'b0;
      htrans     <= 2'b00;
      hwrite     <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (request) begin
            request     = 0;
            wait_cycles = 0;
            hsel      <= 1'b1;
            haddr     <= request_address;
            htrans    <= 2'b10;
            hwrite    <= request_write;
            hsize     <= request_size;
            state      = ADDRESS;
          end
        end

        ADDRESS: begin
          if (hready) begin
            hsel       <= 1'b0;
            htrans     <= 2'b00;
            hwrite     <= 1'b0;
            hwdata     <= request_write ? request_data : 32'h0;
            wait_cycles = 0;
            state       = DATA;
          end
          else begin
            wait_cycles = wait_cycles + 1;
            if (wait_cycles > wait_limit) begin
              $display("ERROR %0t ahb: address phase of %05h never taken", $realtime, request_address);
              errors          = errors + 1;
              response_status = RESPONSE_RESET;
              hsel           <= 1'b0;
              htrans         <= 2'b00;
              state           = IDLE;
              completed       = completed + 1;
            end
          end
        end

        DATA: begin
          if (hreadyout) begin
            response_status = hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
            response_data   = hrdata;
            state           = IDLE;
            if (wait_cycles > longest_wait)
              longest_wait = wait_cycles;
            completed       = completed + 1;
          end
          else begin
            wait_cycles = wait_cycles + 1;
            if (wait_cycles > wait_limit) begin
              $display("ERROR %0t ahb: transfer to %05h never ended", $realtime, request_address);
              errors          = errors + 1;
              response_status = RESPONSE_RESET;
              state           = IDLE;
              completed       = completed + 1;
            end
          end
        end

        default: state = IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Test interface
  // --------------------------------------------------------------------------
  task automatic transfer(input bit write, input logic [17:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data,
                          output int status);
    int target;
    wait (!busy);
    busy            = 1;
    target          = completed + 1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_size    = size;
    request         = 1;
    wait (completed >= target);
    read_data = response_data;
    status    = response_status;
    busy      = 0;
  endtask

endmodule
