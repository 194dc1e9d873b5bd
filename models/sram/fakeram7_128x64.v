// ============================================================================
// fakeram7_128x64.v : simulation model, whole-word write
// ============================================================================

module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0] addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

  // Read data is held for one cycle only: any cycle without a read drives X,
  // so that logic which uses stale read data fails in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
