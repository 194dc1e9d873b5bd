// ============================================================================
// irqd_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module irqd_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // These two flops are left out of scan, so they may assert asynchronously
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test the reset pin drives the logic directly
  assign reset_n = test_mode ? async_reset_n : stage2;

endmodule
