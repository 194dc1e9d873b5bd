// ============================================================================
// irqd_xprop_tb.v : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module irqd_xprop_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  reg main_clk     = 1'b0;
  reg fabric_clk   = 1'b0;
  reg main_rst_n   = 1'b0;
  reg fabric_rst_n = 1'b0;

  always #0.588 main_clk = ~main_clk;

  initial begin
    #0.31;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  // --------------------------------------------------------------------------
  // Stimulus, all inputs at known values
  // --------------------------------------------------------------------------
  reg  [255:0] wired_irq    = 256'h0;
  reg          msg_valid    = 1'b0;
  reg  [63:0]  msg_data     = 64'h0;
  reg          ahb_hsel     = 1'b0;
  reg  [17:0]  ahb_haddr    = 18'h0;
  reg  [1:0]   ahb_htrans   = 2'b00;
  reg          ahb_hwrite   = 1'b0;
  reg  [2:0]   ahb_hsize    = 3'b010;
  reg  [31:0]  ahb_hwdata   = 32'h0;
  reg  [3:0]   tx_credit    = 4'h0;
  reg  [3:0]   rx_valid     = 4'h0;
  reg  [63:0]  rx_data      = 64'h0;

  wire         msg_ready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [3:0]   tx_valid;
  wire [63:0]  tx_data0;
  wire [63:0]  tx_data1;
  wire [63:0]  tx_data2;
  wire [63:0]  tx_data3;
  wire [3:0]   rx_credit;
  wire [39:0]  test_scan_out;
  wire         test_bist_done;
  wire         test_bist_fail;
  wire [10:0]  test_bist_address;

  irqd dut (
    .main_clk           (main_clk),
    .fabric_clk         (fabric_clk),
    .main_rst_n         (main_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .wired_irq          (wired_irq),
    .msg_valid          (msg_valid),
    .msg_ready          (msg_ready),
    .msg_data           (msg_data),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .cluster0_tx_valid  (tx_valid[0]),
    .cluster0_tx_data   (tx_data0),
    .cluster0_tx_credit (tx_credit[0]),
    .cluster0_rx_valid  (rx_valid[0]),
    .cluster0_rx_data   (rx_data),
    .cluster0_rx_credit (rx_credit[0]),
    .cluster1_tx_valid  (tx_valid[1]),
    .cluster1_tx_data   (tx_data1),
    .cluster1_tx_credit (tx_credit[1]),
    .cluster1_rx_valid  (rx_valid[1]),
    .cluster1_rx_data   (rx_data),
    .cluster1_rx_credit (rx_credit[1]),
    .cluster2_tx_valid  (tx_valid[2]),
    .cluster2_tx_data   (tx_data2),
    .cluster2_tx_credit (tx_credit[2]),
    .cluster2_rx_valid  (rx_valid[2]),
    .cluster2_rx_data   (rx_data),
    .cluster2_rx_credit (rx_credit[2]),
    .cluster3_tx_valid  (tx_valid[3]),
    .cluster3_tx_data   (tx_data3),
    .cluster3_tx_credit (tx_credit[3]),
    .cluster3_rx_valid  (rx_valid[3]),
    .cluster3_rx_data   (rx_data),
    .cluster3_rx_credit (rx_credit[3]),
    .test_mode          (1'b0),
    .test_scan_enable   (1'b0),
    .test_scan_in       (40'h0),
    .test_scan_out      (test_scan_out),
    .test_bist_start    (1'b0),
    .test_bist_select   (5'h0),
    .test_bist_done     (test_bist_done),
    .test_bist_fail     (test_bist_fail),
    .test_bist_address  (test_bist_address)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Both resets have been low for 20 ns with the clocks running before the
  // first check.
  reg     checking = 1'b0;
  integer unknowns = 0;
  integer samples  = 0;

  wire [11:0] main_controls = {tx_valid, rx_credit, test_bist_done, test_bist_fail,
                               dut.u_slice0.update_credit, dut.u_slice1.update_credit};
  wire [5:0]  slice_controls = {dut.u_slice2.update_credit, dut.u_slice3.update_credit,
                                dut.u_slice0.notify_valid, dut.u_slice1.notify_valid,
                                dut.u_slice2.notify_valid, dut.u_slice3.notify_valid};
  wire [2:0]  fabric_controls = {msg_ready, ahb_hreadyout, ahb_hresp};

  always @(posedge main_clk)
    if (checking) begin
      samples = samples + 1;
      if (^{main_controls, slice_controls} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("X at %0t: tx_valid %b rx_credit %b bist_done %b bist_fail %b slices %b", $realtime,
                   tx_valid, rx_credit, test_bist_done, test_bist_fail, slice_controls);
      end
    end

  always @(posedge fabric_clk)
    if (checking) begin
      if (^fabric_controls === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("X at %0t: msg_ready %b ahb_hreadyout %b ahb_hresp %b", $realtime, msg_ready,
                   ahb_hreadyout, ahb_hresp);
      end
    end

  // --------------------------------------------------------------------------
  // AHB-Lite and link steps
  // --------------------------------------------------------------------------
  reg [31:0] read_data;
  reg        read_error;

  // Registered outputs are sampled at the falling edge, where they hold the
  // value that the next rising edge takes, to stay clear of scheduling races.
  task ahb_access;
    input        write;
    input [17:0] address;
    input [31:0] data;
    begin
      @(negedge fabric_clk);
      ahb_hsel   = 1'b1;
      ahb_haddr  = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      while (!ahb_hreadyout)
        @(negedge fabric_clk);
      @(posedge fabric_clk);
      #0.1;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      @(negedge fabric_clk);
      while (!ahb_hreadyout)
        @(negedge fabric_clk);
      read_data  = ahb_hrdata;
      read_error = ahb_hresp;
      @(posedge fabric_clk);
    end
  endtask

  task link_pulse;
    input [3:0] credits;
    begin
      @(posedge main_clk);
      #0.1;
      tx_credit = credits;
      @(posedge main_clk);
      #0.1;
      tx_credit = 4'h0;
    end
  endtask

  integer step;

  initial begin
    #25.0;
    checking = 1'b1;
    #5.0;
    main_rst_n = 1'b1;
    #1.3;
    fabric_rst_n = 1'b1;

    // through the initialization sweep
    read_data = 32'h0;
    while (read_data[0] !== 1'b1) begin
      repeat (64) @(posedge fabric_clk);
      ahb_access(1'b0, 18'h00000, 32'h0);
    end
    for (step = 0; step < 6; step = step + 1)
      link_pulse(4'hF);

    // one interrupt by register, one by message
    ahb_access(1'b1, 18'h02000 + 4 * 300, 32'h0000_0914);
    ahb_access(1'b1, 18'h01000 + 4 * 5, {1'b1, 11'd300, 20'h00ABC});
    ahb_access(1'b1, 18'h0000C, 32'd300);
    @(negedge fabric_clk);
    msg_valid = 1'b1;
    msg_data  = {8'h00, 20'h00ABC, 4'h0, 27'h0, 5'd5};
    while (!msg_ready)
      @(negedge fabric_clk);
    @(posedge fabric_clk);
    #0.1;
    msg_valid = 1'b0;
    ahb_access(1'b0, 18'h10000 + 4 * (2 * 64 + 9), 32'h0);
    ahb_access(1'b0, 18'h02000 + 4 * 300, 32'h0);
    repeat (400) @(posedge main_clk);

    if (unknowns == 0 && samples > 2000)
      $display("xprop: no unknown control output in %0d main cycles", samples);
    else
      $display("xprop: FAIL, %0d unknown samples in %0d main cycles", unknowns, samples);
    $finish;
  end

  initial begin
    #20000.0;
    $display("xprop: FAIL, watchdog");
    $finish;
  end

endmodule
