// ============================================================================
// irqd_sram_msi_table.sv : translation table SRAM with test collar
// ============================================================================

module irqd_sram_msi_table (
  input  logic        clk,
  input  logic        reset_n,

  // Functional port
  input  logic        ce,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Collar
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Collar input registers
  // --------------------------------------------------------------------------
  logic        mode_q;
  logic        test_ce_q;
  logic        test_write_q;
  logic [7:0]  test_address_q;
  logic        test_data_q;
  logic        compare_q;
  logic        expect_q;
  logic        compare_data_q;
  logic        expect_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode_q         <= 1'b0;
      test_ce_q      <= 1'b0;
      test_write_q   <= 1'b0;
      test_address_q <= '0;
      test_data_q    <= 1'b0;
      compare_q      <= 1'b0;
      expect_q       <= 1'b0;
      compare_data_q <= 1'b0;
      expect_data_q  <= 1'b0;
    end else begin
      mode_q         <= bist_mode;
      test_ce_q      <= bist_ce;
      test_write_q   <= bist_write;
      test_address_q <= bist_address;
      test_data_q    <= bist_data;
      compare_q      <= bist_compare;
      expect_q       <= bist_expect;
      compare_data_q <= compare_q;
      expect_data_q  <= expect_q;
    end
  end

  // --------------------------------------------------------------------------
  // Pin multiplexers
  // --------------------------------------------------------------------------
  logic        macro_ce;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data;

  assign macro_ce         = mode_q ? test_ce_q : ce;
  assign macro_write      = mode_q ? test_write_q : write;
  assign macro_address    = mode_q ? test_address_q : address;
  assign macro_write_data = mode_q ? {32{test_data_q}} : write_data;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign read_data = macro_read_data;

  // --------------------------------------------------------------------------
  // Read comparator
  // --------------------------------------------------------------------------
  logic mismatch;

  assign mismatch = |(macro_read_data ^ {32{expect_data_q}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= compare_data_q & mismatch;
    end
  end

endmodule
