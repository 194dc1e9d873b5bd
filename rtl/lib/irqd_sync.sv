// ============================================================================
// irqd_sync.sv : two-stage synchronizer
// ============================================================================

module irqd_sync #(
  parameter int          WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
