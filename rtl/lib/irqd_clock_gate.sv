// ============================================================================
// irqd_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module irqd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // Kit ICG: enable latched while the clock is low, test_mode forces it open
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
