// ============================================================================
// scan_dut_slice.v : irqd_slice in shift mode for the scan bench
// ============================================================================

module scan_dut (
  input         clock,
  input         test_mode,
  input         scan_enable,
  input  [39:0] scan_in,
  output [39:0] scan_out
);

  assign scan_out[39:8] = 32'd0;

  irqd_slice u_slice (
    .main_clk          (clock),
    .main_rst_n        (1'b1),
    .update_valid      (1'b0),
    .update_op         (3'd0),
    .update_core       (4'd0),
    .update_id         (11'd0),
    .update_data       (16'd0),
    .update_credit     (),
    .notify_valid      (),
    .notify_op         (),
    .notify_data       (),
    .notify_credit     (1'b0),
    .bist_valid        (1'b0),
    .bist_op           (3'd0),
    .bist_select       (2'd0),
    .bist_background   (1'b0),
    .bist_fail         (),
    .bist_last         (),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .cluster_tx_valid  (),
    .cluster_tx_data   (),
    .cluster_tx_credit (1'b0),
    .cluster_rx_valid  (1'b0),
    .cluster_rx_data   (64'd0),
    .cluster_rx_credit ()
  );

endmodule
