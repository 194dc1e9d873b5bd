// ============================================================================
// irqd_bist_tb.sv : full BIST run of irqd with every result read back
// ============================================================================

`timescale 1ns/1ps

module irqd_bist_tb;

  localparam int          MACROS          = 19;
  localparam logic [17:0] REG_STATUS      = 18'h00000;
  localparam logic [17:0] REG_CONTROL     = 18'h00004;
  localparam logic [17:0] REG_RESULT      = 18'h00040;
  localparam real         MAIN_HALF_NS    = 0.588;
  localparam real         FABRIC_HALF_NS  = 1.0;
  localparam real         WATCHDOG_NS     = 200000.0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  reg main_clk     = 1'b0;
  reg fabric_clk   = 1'b0;
  reg main_rst_n   = 1'b0;
  reg fabric_rst_n = 1'b0;

  always #(MAIN_HALF_NS) main_clk = ~main_clk;

  integer main_cycles = 0;

  always @(posedge main_clk) main_cycles <= main_cycles + 1;

  initial begin
    #0.31;
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  reg         ahb_hsel         = 1'b0;
  reg  [17:0] ahb_haddr        = 18'h0;
  reg  [1:0]  ahb_htrans       = 2'b00;
  reg         ahb_hwrite       = 1'b0;
  reg  [31:0] ahb_hwdata       = 32'h0;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  reg         test_bist_start  = 1'b0;
  reg  [4:0]  test_bist_select = 5'd0;
  wire        test_bist_done;
  wire        test_bist_fail;
  wire [10:0] test_bist_address;

  irqd dut (
    .main_clk           (main_clk),
    .fabric_clk         (fabric_clk),
    .main_rst_n         (main_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .wired_irq          (256'd0),
    .msg_valid          (1'b0),
    .msg_ready          (),
    .msg_data           (64'd0),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (3'b010),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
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
    .test_mode          (1'b0),
    .test_scan_enable   (1'b0),
    .test_scan_in       (40'd0),
    .test_scan_out      (),
    .test_bist_start    (test_bist_start),
    .test_bist_select   (test_bist_select),
    .test_bist_done     (test_bist_done),
    .test_bist_fail     (test_bist_fail),
    .test_bist_address  (test_bist_address)
  );

  // --------------------------------------------------------------------------
  // AHB-Lite transfers
  // --------------------------------------------------------------------------
  // Inputs change 0.2 ns after the falling edge and outputs are read there,
  // well clear of the rising edge in a netlist without delays.
  task automatic transfer(input bit write, input logic [17:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    @(negedge fabric_clk);
    #0.2;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    #0.01;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      #0.2;
    end
    @(negedge fabric_clk);
    #0.2;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    #0.01;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      #0.2;
    end
    read_data = ahb_hrdata;
    error     = ahb_hresp;
  endtask

  task automatic read_register(input logic [17:0] address, output logic [31:0] data, output logic error);
    transfer(1'b0, address, 32'h0, data, error);
  endtask

  task automatic wait_status(input logic [31:0] mask, input string what);
    logic [31:0] status;
    logic        error;
    status = '0;
    while ((status & mask) !== mask) begin
      repeat (50) @(negedge fabric_clk);
      read_register(REG_STATUS, status, error);
    end
    $display("%8.2f us  STATUS %08h, %s", $realtime / 1000.0, status, what);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  string       macro_name [MACROS];
  string       start_from;
  integer      idle_cycles;
  bit          expect_fail    [MACROS];
  integer      expect_address [MACROS];
  bit          any_fail;
  integer      failures;
  real         start_time;
  integer      start_cycle;
  logic [31:0] data;
  logic        error;

  initial begin
    macro_name[0] = "u_msi_table0";
    macro_name[1] = "u_msi_table1";
    macro_name[2] = "u_config";
    for (int slice = 0; slice < 4; slice++) begin
      macro_name[3 + 4 * slice] = $sformatf("u_slice%0d.u_pending", slice);
      macro_name[4 + 4 * slice] = $sformatf("u_slice%0d.u_mirror", slice);
      macro_name[5 + 4 * slice] = $sformatf("u_slice%0d.u_summary", slice);
      macro_name[6 + 4 * slice] = $sformatf("u_slice%0d.u_private", slice);
    end
    if (!$value$plusargs("start=%s", start_from)) start_from = "port";
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 0;
    any_fail = 1'b0;
    for (int macro = 0; macro < MACROS; macro++) begin
      expect_fail[macro] = $value$plusargs($sformatf("expect%0d=%%d", macro), expect_address[macro]);
      if (!expect_fail[macro]) expect_address[macro] = 0;
      any_fail |= expect_fail[macro];
    end
    failures = 0;

    // Reset of 40 ns, then the sweep
    #40.0;
    @(negedge main_clk);
    main_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    wait_status(32'h1, "initialization sweep ended");

    // Optional wait before the start
    repeat (idle_cycles) @(negedge main_clk);

    // Start
    start_time  = $realtime;
    start_cycle = main_cycles;
    if (start_from == "register") begin
      transfer(1'b1, REG_CONTROL, 32'h1, data, error);
      if (error) begin
        $display("BIST_CONTROL write answered ERROR");
        failures++;
      end
    end else begin
      @(negedge main_clk);
      test_bist_start = 1'b1;
      repeat (4) @(negedge main_clk);
      test_bist_start = 1'b0;
    end
    if (start_from == "register") $display("%8.2f us  BIST started by BIST_CONTROL", $realtime / 1000.0);
    else $display("%8.2f us  BIST started on test_bist_start", $realtime / 1000.0);

    while (test_bist_done !== 1'b1) @(negedge main_clk);
    $display("%8.2f us  test_bist_done, %0.2f us and %0d main_clk cycles after the start", $realtime / 1000.0,
             ($realtime - start_time) / 1000.0, main_cycles - start_cycle);
    wait_status(32'h5, "bist_done and the sweep after the run");
    read_register(REG_STATUS, data, error);

    // Results, register and port
    $display("index  macro                done  fail  address  port fail  port address  expected    result");
    for (int macro = 0; macro < MACROS; macro++) begin
      logic        port_fail;
      logic [10:0] port_address;
      bit          good;

      read_register(REG_RESULT + 18'(4 * macro), data, error);
      @(negedge main_clk);
      test_bist_select = 5'(macro);
      repeat (4) @(negedge main_clk);
      port_fail    = test_bist_fail;
      port_address = test_bist_address;

      good = !error && data[0] === 1'b1 && data[1] === expect_fail[macro] && port_fail === expect_fail[macro]
             && data[26:16] === 11'(expect_address[macro]) && port_address === 11'(expect_address[macro]);
      if (!good) failures++;
      $display("%5d  %-19s  %4b  %4b  %7d  %9b  %12d  %-10s  %s", macro, macro_name[macro], data[0], data[1],
               data[26:16], port_fail, port_address,
               expect_fail[macro] ? $sformatf("fail %0d", expect_address[macro]) : "pass", good ? "PASS" : "FAIL");
    end

    read_register(REG_STATUS, data, error);
    if (data[3] !== any_fail) begin
      $display("STATUS bist_fail reads %b", data[3]);
      failures++;
    end

    if (failures == 0) $display("BIST PASS");
    else $display("BIST FAIL: %0d mismatches", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BIST FAIL: watchdog at %0t ns", $realtime);
    $finish;
  end

endmodule
