// ============================================================================
// irqd_handshake.sv : toggle handshake with held data between clocks
// ============================================================================

module irqd_handshake #(
  parameter int REQUEST_WIDTH  = 8,
  parameter int RESPONSE_WIDTH = 8
) (
  // Requesting side
  input  logic                      request_clk,
  input  logic                      request_reset_n,
  input  logic                      request_valid,
  input  logic [REQUEST_WIDTH-1:0]  request_data,
  output logic                      request_busy,
  output logic                      response_valid,
  output logic [RESPONSE_WIDTH-1:0] response_data,

  // Serving side
  input  logic                      serve_clk,
  input  logic                      serve_reset_n,
  input  logic                      serve_ready,
  output logic                      serve_valid,
  output logic [REQUEST_WIDTH-1:0]  serve_data,
  input  logic                      serve_done,
  input  logic [RESPONSE_WIDTH-1:0] serve_response
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  logic                      request_toggle;
  logic [REQUEST_WIDTH-1:0]  request_held;
  logic                      acknowledge_synced;
  logic                      acknowledge_seen;
  logic                      acknowledge_pending;
  logic                      request_synced;
  logic                      request_seen;
  logic                      serving;
  logic                      acknowledge_toggle;
  logic [RESPONSE_WIDTH-1:0] response_held;

  // --------------------------------------------------------------------------
  // Requesting side
  // --------------------------------------------------------------------------
  always_ff @(posedge request_clk) begin
    if (!request_reset_n) begin
      request_toggle   <= 1'b0;
      request_held     <= '0;
      acknowledge_seen <= 1'b0;
      response_valid   <= 1'b0;
      response_data    <= '0;
    end else begin
      if (request_valid && !request_busy) begin
        request_toggle <= ~request_toggle;
        request_held   <= request_data;
      end
      response_valid <= acknowledge_pending;
      if (acknowledge_pending) begin
        acknowledge_seen <= acknowledge_synced;
        response_data    <= response_held;
      end
    end
  end

  assign acknowledge_pending = (acknowledge_synced != acknowledge_seen);
  assign request_busy        = (request_toggle != acknowledge_seen);

  // --------------------------------------------------------------------------
  // Serving side
  // --------------------------------------------------------------------------
  always_ff @(posedge serve_clk) begin
    if (!serve_reset_n) begin
      request_seen       <= 1'b0;
      serving            <= 1'b0;
      serve_valid        <= 1'b0;
      serve_data         <= '0;
      acknowledge_toggle <= 1'b0;
      response_held      <= '0;
    end else begin
      serve_valid <= 1'b0;
      if (serve_ready && !serving && (request_synced != request_seen)) begin
        request_seen <= request_synced;
        serving      <= 1'b1;
        serve_valid  <= 1'b1;
        serve_data   <= request_held;
      end

      // A response to a request taken before a reset of this side is dropped
      if (serving && serve_done) begin
        serving            <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
        response_held      <= serve_response;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Toggle synchronizers
  // --------------------------------------------------------------------------
  irqd_sync u_request_sync (
    .clk      (serve_clk),
    .reset_n  (serve_reset_n),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  irqd_sync u_acknowledge_sync (
    .clk      (request_clk),
    .reset_n  (request_reset_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synced)
  );

endmodule
