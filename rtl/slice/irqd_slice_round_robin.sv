// ============================================================================
// irqd_slice_round_robin.sv : round-robin arbiter
// ============================================================================

module irqd_slice_round_robin #(
  parameter int WIDTH = 16,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,
  output logic                  grant_valid,
  output logic [INDEX_BITS-1:0] grant_index
);

  logic [INDEX_BITS-1:0] pointer;
  logic [WIDTH-1:0]      upper_request;
  logic                  upper_found;
  logic [INDEX_BITS-1:0] upper_index;
  logic                  lower_found;
  logic [INDEX_BITS-1:0] lower_index;

  // Requests at or above the pointer go first
  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      upper_request[i] = request[i] && (i >= int'(pointer));
  end

  always_comb begin
    upper_found = 1'b0;
    upper_index = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (upper_request[i]) begin
        upper_found = 1'b1;
        upper_index = INDEX_BITS'(i);
      end
    end
  end

  always_comb begin
    lower_found = 1'b0;
    lower_index = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (request[i]) begin
        lower_found = 1'b1;
        lower_index = INDEX_BITS'(i);
      end
    end
  end

  assign grant_valid = upper_found || lower_found;
  assign grant_index = upper_found ? upper_index : lower_index;

  // Pointer moves past the last grant
  always_ff @(posedge clk) begin
    if (clear)
      pointer <= '0;
    else if (advance && grant_valid)
      pointer <= (int'(grant_index) == WIDTH - 1) ? '0 : grant_index + 1'b1;
  end

endmodule
