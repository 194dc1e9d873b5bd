// ============================================================================
// irqd_latency_tb.sv : message to slice port latency measurement
// ============================================================================

module irqd_latency_tb;

  import irqd_pkg::*;
  import irqd_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic main_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic main_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(0.588ns) main_clk = ~main_clk;

  initial begin
    #(0.31ns);
    forever #(1.0ns) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Design and bench models
  // ==========================================================================
  logic              msg_valid;
  logic              msg_ready;
  logic [63:0]       msg_data;
  logic              ahb_hsel;
  logic [17:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic [3:0]        tx_valid;
  logic [3:0][63:0]  tx_data;
  logic [3:0]        tx_credit;
  logic [3:0]        rx_valid;
  logic [3:0][63:0]  rx_data;
  logic [3:0]        rx_credit;
  logic [39:0]       test_scan_out;
  logic              test_bist_done;
  logic              test_bist_fail;
  logic [10:0]       test_bist_address;

  irqd dut (
    .main_clk           (main_clk),
    .fabric_clk         (fabric_clk),
    .main_rst_n         (main_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .wired_irq          (256'h0),
    .msg_valid          (msg_valid),
    .msg_ready          (msg_ready),
    .msg_data           (msg_data),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .cluster0_tx_valid  (tx_valid[0]),
    .cluster0_tx_data   (tx_data[0]),
    .cluster0_tx_credit (tx_credit[0]),
    .cluster0_rx_valid  (rx_valid[0]),
    .cluster0_rx_data   (rx_data[0]),
    .cluster0_rx_credit (rx_credit[0]),
    .cluster1_tx_valid  (tx_valid[1]),
    .cluster1_tx_data   (tx_data[1]),
    .cluster1_tx_credit (tx_credit[1]),
    .cluster1_rx_valid  (rx_valid[1]),
    .cluster1_rx_data   (rx_data[1]),
    .cluster1_rx_credit (rx_credit[1]),
    .cluster2_tx_valid  (tx_valid[2]),
    .cluster2_tx_data   (tx_data[2]),
    .cluster2_tx_credit (tx_credit[2]),
    .cluster2_rx_valid  (rx_valid[2]),
    .cluster2_rx_data   (rx_data[2]),
    .cluster2_rx_credit (rx_credit[2]),
    .cluster3_tx_valid  (tx_valid[3]),
    .cluster3_tx_data   (tx_data[3]),
    .cluster3_tx_credit (tx_credit[3]),
    .cluster3_rx_valid  (rx_valid[3]),
    .cluster3_rx_data   (rx_data[3]),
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

  irqd_tb_ahb_master u_ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  irqd_tb_message_source u_source (
    .clk       (fabric_clk),
    .msg_valid (msg_valid),
    .msg_data  (msg_data),
    .msg_ready (msg_ready)
  );

  for (genvar slice = 0; slice < 4; slice++) begin : g_cluster
    irqd_tb_cluster #(.SLICE(slice)) u_cluster (
      .clk       (main_clk),
      .rst_n     (main_rst_n),
      .tx_valid  (tx_valid[slice]),
      .tx_data   (tx_data[slice]),
      .tx_credit (tx_credit[slice]),
      .rx_valid  (rx_valid[slice]),
      .rx_data   (rx_data[slice]),
      .rx_credit (rx_credit[slice])
    );
  end

  // ==========================================================================
  // Probes into the design
  // ==========================================================================
  // A message leaves the crossing in the main cycle in which the FIFO pops a
  // non-empty entry; it arrives when a SET of its ID is at a slice port.
  logic [3:0]       slice_valid;
  logic [3:0][2:0]  slice_op;
  logic [3:0][10:0] slice_id;

  assign slice_valid = {dut.u_slice3.update_valid, dut.u_slice2.update_valid,
                        dut.u_slice1.update_valid, dut.u_slice0.update_valid};
  assign slice_op    = {dut.u_slice3.update_op, dut.u_slice2.update_op,
                        dut.u_slice1.update_op, dut.u_slice0.update_op};
  assign slice_id    = {dut.u_slice3.update_id, dut.u_slice2.update_id,
                        dut.u_slice1.update_id, dut.u_slice0.update_id};

  int cycle      = 0;
  int pop_cycle  = -1;
  int worst      = -1;
  int samples    = 0;
  int expect_id  = -1;
  int errors     = 0;

  always @(posedge main_clk) begin
    cycle = cycle + 1;
    if (dut.u_msg_fifo.read_pop && !dut.u_msg_fifo.read_empty)
      pop_cycle = cycle;
    for (int slice = 0; slice < 4; slice++)
      if (slice_valid[slice] && slice_op[slice] == UPDATE_SET && int'(slice_id[slice]) == expect_id &&
          pop_cycle >= 0) begin
        $display("sample %0d: shared %0d at slice %0d, %0d cycles", samples, expect_id, slice,
                 cycle - pop_cycle);
        if (cycle - pop_cycle > worst)
          worst = cycle - pop_cycle;
        samples   = samples + 1;
        expect_id = -1;
        pop_cycle = -1;
      end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic write_register(input logic [17:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int          status;
    u_ahb.transfer(1, address, data, 3'b010, read_data, status);
    if (status != RESPONSE_OKAY) begin
      $display("ERROR write of %05h ended with status %0d", address, status);
      errors = errors + 1;
    end
  endtask

  initial begin
    logic [31:0] status_word;
    int          status;
    #(30.0ns);
    main_rst_n = 1'b1;
    #(1.1ns);
    fabric_rst_n = 1'b1;

    status_word = 0;
    while (!status_word[0] && cycle < 10000) begin
      repeat (32) @(posedge fabric_clk);
      u_ahb.transfer(0, REG_STATUS, 0, 3'b010, status_word, status);
    end

    // one uncontended message to each slice, from both translation banks
    for (int sample = 0; sample < 8; sample++) begin
      int id;
      int index;
      id    = 300 + 37 * sample;
      index = sample * 67 % 512;
      write_register(REG_CONFIG + 18'(4 * id), {16'h0, config_word(20 + sample, 0, 1, 0, sample * 8 + 3)});
      write_register(REG_TRANSLATION + 18'(4 * index), translation_word(id, 20'h5A5A5 + 20'(sample)));
      repeat (200) @(posedge main_clk);
      #(0.2ns);
      expect_id = id;
      u_source.push(message_data(index, 20'h5A5A5 + 20'(sample)));
      repeat (200) @(posedge main_clk);
      if (expect_id >= 0) begin
        $display("ERROR message for shared %0d never reached a slice port", id);
        errors    = errors + 1;
        expect_id = -1;
      end
    end

    if (samples == 8 && errors == 0)
      $display("FIGURE message_to_slice_cycles %0d", worst);
    else
      $display("ERROR %0d of 8 samples measured", samples);
    $finish;
  end

  initial begin
    #(100us);
    $display("ERROR watchdog");
    $finish;
  end

endmodule
