// ============================================================================
// irqd_sram_mirror.sv : priority mirror SRAM with test collar
// ============================================================================

module irqd_sram_mirror (
  input  logic         clk,
  input  logic         reset_n,

  // Functional port
  input  logic         ce,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  // Collar
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  output logic         bist_fail
);

  // --------------------------------------------------------------------------
  // Input multiplexer
  // --------------------------------------------------------------------------
  logic         macro_ce;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;

  assign macro_ce         = bist_mode ? bist_ce : ce;
  assign macro_write      = bist_mode ? bist_write : write;
  assign macro_address    = bist_mode ? bist_address : address;
  assign macro_write_data = bist_mode ? {256{bist_data}} : write_data;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // --------------------------------------------------------------------------
  // Read comparator
  // --------------------------------------------------------------------------
  // The comparison is gated by bist_compare, which is high only in the cycle
  // after a BIST read, so the unknown data of other cycles never reaches it.
  always_ff @(posedge clk) begin
    if (!reset_n)
      bist_fail <= 1'b0;
    else
      bist_fail <= bist_compare && (read_data != {256{bist_expect}});
  end

endmodule
