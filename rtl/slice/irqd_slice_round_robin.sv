// ============================================================================
// irqd_slice_round_robin.sv : round-robin arbiter with one-hot grant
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
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] grant_index
);

  // Requests at and above the last grant's successor go first. The pointer is
  // kept as a thermometer mask, so no decoder sits in front of the search.
  logic [WIDTH-1:0] upper_mask;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;
  logic [WIDTH-1:0] grant_above;

  // Bit i is set when any bit below i is set; a prefix OR of log depth
  function automatic logic [WIDTH-1:0] any_below(logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] below;
    below = value << 1;
    for (int span = 1; span < WIDTH; span = span * 2)
      below = below | (below << span);
    return below;
  endfunction

  function automatic logic [WIDTH-1:0] lowest(logic [WIDTH-1:0] value);
    return value & ~any_below(value);
  endfunction

  assign upper_request = request & upper_mask;
  assign upper_grant   = lowest(upper_request);
  assign lower_grant   = lowest(request);
  assign grant         = (upper_request != '0) ? upper_grant : lower_grant;
  assign grant_valid   = request != '0;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++)
      if (grant[i])
        grant_index = INDEX_BITS'(i);
  end

  assign grant_above = any_below(grant);

  always_ff @(posedge clk) begin
    if (clear)
      upper_mask <= '1;
    else if (advance && grant_valid)
      upper_mask <= (grant_above == '0) ? '1 : grant_above;
  end

endmodule
