// ============================================================================
// ICGx1_ASAP7_75t_R.v : zero-delay model of the kit clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
