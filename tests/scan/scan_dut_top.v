// ============================================================================
// scan_dut_top.v : irqd in shift mode for the scan bench
// ============================================================================

module scan_dut (
  input         clock,
  input         test_mode,
  input         scan_enable,
  input  [39:0] scan_in,
  output [39:0] scan_out
);

  // Both clocks shift at the same rate
  irqd u_irqd (
    .main_clk           (clock),
    .fabric_clk         (clock),
    .main_rst_n         (1'b1),
    .fabric_rst_n       (1'b1),
    .wired_irq          (256'd0),
    .msg_valid          (1'b0),
    .msg_ready          (),
    .msg_data           (64'd0),
    .ahb_hsel           (1'b0),
    .ahb_haddr          (18'd0),
    .ahb_htrans         (2'd0),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'd2),
    .ahb_hwdata         (32'd0),
    .ahb_hready         (1'b1),
    .ahb_hreadyout      (),
    .ahb_hresp          (),
    .ahb_hrdata         (),
    .cluster0_tx_valid  (),
    .cluster0_tx_data   (),
    .cluster0_tx_credit (1'b0),
    .cluster0_rx_valid  (1'b0),
    .cluster0_rx_data   (64'd0),
    .cluster0_rx_credit (),
    .cluster1_tx_valid  (),
    .cluster1_tx_data   (),
    .cluster1_tx_credit (1'b0),
    .cluster1_rx_valid  (1'b0),
    .cluster1_rx_data   (64'd0),
    .cluster1_rx_credit (),
    .cluster2_tx_valid  (),
    .cluster2_tx_data   (),
    .cluster2_tx_credit (1'b0),
    .cluster2_rx_valid  (1'b0),
    .cluster2_rx_data   (64'd0),
    .cluster2_rx_credit (),
    .cluster3_tx_valid  (),
    .cluster3_tx_data   (),
    .cluster3_tx_credit (1'b0),
    .cluster3_rx_valid  (1'b0),
    .cluster3_rx_data   (64'd0),
    .cluster3_rx_credit (),
    .test_mode          (test_mode),
    .test_scan_enable   (scan_enable),
    .test_scan_in       (scan_in),
    .test_scan_out      (scan_out),
    .test_bist_start    (1'b0),
    .test_bist_select   (5'd0),
    .test_bist_done     (),
    .test_bist_fail     (),
    .test_bist_address  ()
  );

endmodule
