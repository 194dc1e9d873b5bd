// ============================================================================
// irqd_tb.sv : self-checking testbench of the irqd top
// ============================================================================

module irqd_tb;

  import irqd_pkg::*;
  import irqd_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  main_period   = 1.176;
  real  fabric_period = 2.000;
  real  fabric_phase  = 0.0;
  int   seed          = 1;
  logic main_clk      = 1'b0;
  logic fabric_clk    = 1'b0;
  logic main_rst_n    = 1'b0;
  logic fabric_rst_n  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", main_period));
    forever #(main_period / 2.0 * 1ns) main_clk = ~main_clk;
  end

  // Assertions in the design stay off until reset has acted. A gate-level run
  // starts from random flop values, which can break them in the first cycles.
  initial
    $assertoff;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    fabric_phase = 0.05 + 0.1 * (seed % 19);
    #(fabric_phase * 1ns);
    forever #(fabric_period / 2.0 * 1ns) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Design and bench
  // ==========================================================================
  logic [255:0] wired_irq;
  logic         msg_valid;
  logic         msg_ready;
  logic [63:0]  msg_data;
  logic         ahb_hsel;
  logic [17:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [3:0]        tx_valid;
  logic [3:0][63:0]  tx_data;
  logic [3:0]        tx_credit;
  logic [3:0]        rx_valid;
  logic [3:0][63:0]  rx_data;
  logic [3:0]        rx_credit;
  logic         test_mode        = 1'b0;
  logic         test_scan_enable = 1'b0;
  logic [39:0]  test_scan_in     = '0;
  logic [39:0]  test_scan_out;
  logic         test_bist_start  = 1'b0;
  logic [4:0]   test_bist_select = '0;
  logic         test_bist_done;
  logic         test_bist_fail;
  logic [10:0]  test_bist_address;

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
    .test_mode          (test_mode),
    .test_scan_enable   (test_scan_enable),
    .test_scan_in       (test_scan_in),
    .test_scan_out      (test_scan_out),
    .test_bist_start    (test_bist_start),
    .test_bist_select   (test_bist_select),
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

  irqd_tb_wired_driver u_wired (
    .wired_irq (wired_irq)
  );

  irqd_tb_cluster #(.SLICE(0)) u_cluster0 (
    .clk       (main_clk),
    .rst_n     (main_rst_n),
    .tx_valid  (tx_valid[0]),
    .tx_data   (tx_data[0]),
    .tx_credit (tx_credit[0]),
    .rx_valid  (rx_valid[0]),
    .rx_data   (rx_data[0]),
    .rx_credit (rx_credit[0])
  );

  irqd_tb_cluster #(.SLICE(1)) u_cluster1 (
    .clk       (main_clk),
    .rst_n     (main_rst_n),
    .tx_valid  (tx_valid[1]),
    .tx_data   (tx_data[1]),
    .tx_credit (tx_credit[1]),
    .rx_valid  (rx_valid[1]),
    .rx_data   (rx_data[1]),
    .rx_credit (rx_credit[1])
  );

  irqd_tb_cluster #(.SLICE(2)) u_cluster2 (
    .clk       (main_clk),
    .rst_n     (main_rst_n),
    .tx_valid  (tx_valid[2]),
    .tx_data   (tx_data[2]),
    .tx_credit (tx_credit[2]),
    .rx_valid  (rx_valid[2]),
    .rx_data   (rx_data[2]),
    .rx_credit (rx_credit[2])
  );

  irqd_tb_cluster #(.SLICE(3)) u_cluster3 (
    .clk       (main_clk),
    .rst_n     (main_rst_n),
    .tx_valid  (tx_valid[3]),
    .tx_data   (tx_data[3]),
    .tx_credit (tx_credit[3]),
    .rx_valid  (rx_valid[3]),
    .rx_data   (rx_data[3]),
    .rx_credit (rx_credit[3])
  );

  irqd_tb_scoreboard u_scoreboard (
    .main_clk      (main_clk),
    .fabric_clk    (fabric_clk),
    .main_rst_n    (main_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .wired_irq     (wired_irq),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg_data      (msg_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_credit     (rx_credit)
  );

  // ==========================================================================
  // Errors and watchdog
  // ==========================================================================
  int    errors          = 0;
  int    watchdog_cycles = 200000;
  int    max_errors      = 40;
  string test_name       = "workload";

  function automatic int total_errors();
    return errors + u_scoreboard.errors + u_ahb.errors + u_cluster0.errors + u_cluster1.errors +
           u_cluster2.errors + u_cluster3.errors;
  endfunction

  function automatic void report(input string text);
    $display("ERROR %0t tb cycle %0d: %s", $realtime, u_scoreboard.cycle, text);
    errors = errors + 1;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("FIGURE cycles %0d", u_scoreboard.cycle);
    $display("irqd_tb %s: %0d shared and %0d private activations, %0d messages, %0d register accesses",
             test_name, u_scoreboard.activations, u_scoreboard.private_activations,
             u_scoreboard.messages_accepted, u_scoreboard.accesses);
    $display("irqd_tb %s: %0d order comparisons; known reads: pending %0d set %0d clear, active %0d set %0d clear,",
             test_name, u_scoreboard.order_compared, u_scoreboard.pending_known[1],
             u_scoreboard.pending_known[0], u_scoreboard.active_known[1], u_scoreboard.active_known[0]);
    $display("irqd_tb %s: private pending %0d set %0d clear", test_name, u_scoreboard.private_known[1],
             u_scoreboard.private_known[0]);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  always @(posedge main_clk) begin
    if (u_scoreboard.cycle > watchdog_cycles) begin
      $display("ERROR %0t watchdog: %s still running after %0d cycles", $realtime, test_name,
               watchdog_cycles);
      errors = errors + 1;
      finish_run();
    end
    if (total_errors() > max_errors) begin
      $display("ERROR %0t too many errors, run stopped", $realtime);
      finish_run();
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic main_cycles(input int count);
    repeat (count) @(posedge main_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Asynchronous inputs change a little after an edge, never on one
  task automatic off_edge();
    #(0.137ns);
  endtask

  task automatic bus(input bit write, input logic [17:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output int status,
                     input logic [2:0] size = 3'b010);
    u_ahb.transfer(write, address, data, size, read_data, status);
  endtask

  task automatic write_register(input logic [17:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int          status;
    bus(1, address, data, read_data, status);
    if (status != RESPONSE_OKAY)
      report($sformatf("write of %08h to %05h ended with status %0d", data, address, status));
  endtask

  task automatic read_register(input logic [17:0] address, output logic [31:0] data);
    int status;
    bus(0, address, 0, data, status);
    if (status != RESPONSE_OKAY)
      report($sformatf("read of %05h ended with status %0d", address, status));
  endtask

  task automatic expect_error(input bit write, input logic [17:0] address, input logic [2:0] size);
    logic [31:0] read_data;
    int          status;
    bus(write, address, 32'h0, read_data, status, size);
    if (status != RESPONSE_ERROR)
      report($sformatf("%s of %05h size %0d ended with status %0d, expected ERROR",
                       write ? "write" : "read", address, size, status));
  endtask

  task automatic program_config(input int id, input int priority_value, input bit group,
                                input bit enable, input bit level, input int target);
    write_register(REG_CONFIG + 18'(4 * id),
                   {16'h0, config_word(priority_value, group, enable, level, target)});
  endtask

  logic [19:0] translation_tag [TRANSLATION_ENTRIES];

  task automatic program_translation(input int index, input int id);
    translation_tag[index] = 20'($urandom);
    write_register(REG_TRANSLATION + 18'(4 * index), translation_word(id, translation_tag[index]));
  endtask

  task automatic program_private(input int core, input int number, input int priority_value,
                                 input bit group, input bit enable);
    write_register(REG_PRIVATE + 18'(4 * (core * 32 + number)),
                   {23'h0, private_word(priority_value, group, enable)});
  endtask

  task automatic set_pending(input int id);
    write_register(REG_SET_PENDING, 32'(id));
  endtask

  task automatic clear_pending(input int id);
    write_register(REG_CLEAR_PENDING, 32'(id));
  endtask

  task automatic send_message(input int index);
    u_source.push(message_data(index, translation_tag[index]));
  endtask

  function automatic logic [17:0] pending_address(input int core, input int id);
    return REG_PENDING + 18'(4 * (core * 64 + id / 32));
  endfunction

  task automatic expect_pending(input int core, input int id, input bit value);
    logic [31:0] data;
    read_register(pending_address(core, id), data);
    if (data[id % 32] != value)
      report($sformatf("PENDING of %0d at core %0d reads %0d, expected %0d", id, core, data[id % 32], value));
  endtask

  task automatic expect_config(input int id, input logic [31:0] expected);
    logic [31:0] data;
    read_register(REG_CONFIG + 18'(4 * id), data);
    if (data != expected)
      report($sformatf("CONFIG[%0d] reads %08h, expected %08h", id, data, expected));
  endtask

  task automatic read_status(output logic [31:0] data);
    read_register(REG_STATUS, data);
  endtask

  task automatic wait_init(input int limit);
    logic [31:0] data;
    int          start;
    start = u_scoreboard.cycle;
    data  = 0;
    while (!data[0]) begin
      fabric_cycles(32);
      read_status(data);
      if (u_scoreboard.cycle - start > limit) begin
        report("STATUS init_done never rose");
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Cluster helpers
  // ==========================================================================
  task automatic cluster_send(input int core, input logic [63:0] flit);
    case (core / 16)
      0: u_cluster0.send(flit);
      1: u_cluster1.send(flit);
      2: u_cluster2.send(flit);
      default: u_cluster3.send(flit);
    endcase
  endtask

  task automatic hold_end(input int core, input bit value);
    case (core / 16)
      0: u_cluster0.end_hold[core % 16] = value;
      1: u_cluster1.end_hold[core % 16] = value;
      2: u_cluster2.end_hold[core % 16] = value;
      default: u_cluster3.end_hold[core % 16] = value;
    endcase
  endtask

  task automatic hold_acknowledge(input int core, input bit value);
    case (core / 16)
      0: u_cluster0.acknowledge_hold[core % 16] = value;
      1: u_cluster1.acknowledge_hold[core % 16] = value;
      2: u_cluster2.acknowledge_hold[core % 16] = value;
      default: u_cluster3.acknowledge_hold[core % 16] = value;
    endcase
  endtask

  task automatic set_end_delay(input int core, input int delay);
    case (core / 16)
      0: u_cluster0.end_delay[core % 16] = delay;
      1: u_cluster1.end_delay[core % 16] = delay;
      2: u_cluster2.end_delay[core % 16] = delay;
      default: u_cluster3.end_delay[core % 16] = delay;
    endcase
  endtask

  task automatic hold_credit(input int slice, input bit value);
    case (slice)
      0: u_cluster0.credit_hold = value;
      1: u_cluster1.credit_hold = value;
      2: u_cluster2.credit_hold = value;
      default: u_cluster3.credit_hold = value;
    endcase
  endtask

  task automatic quiet_clusters(input bit value);
    u_cluster0.quiet = value;
    u_cluster1.quiet = value;
    u_cluster2.quiet = value;
    u_cluster3.quiet = value;
  endtask

  task automatic release_clusters();
    u_cluster0.release_all();
    u_cluster1.release_all();
    u_cluster2.release_all();
    u_cluster3.release_all();
  endtask

  function automatic bit clusters_idle();
    return u_cluster0.idle() && u_cluster1.idle() && u_cluster2.idle() && u_cluster3.idle();
  endfunction

  function automatic int held_at(input int core);
    case (core / 16)
      0: return u_cluster0.held(core % 16);
      1: return u_cluster1.held(core % 16);
      2: return u_cluster2.held(core % 16);
      default: return u_cluster3.held(core % 16);
    endcase
  endfunction

  function automatic int private_activations_of(input int core, input int number, input int since);
    int count;
    count = 0;
    foreach (u_scoreboard.activation_log[k])
      if (u_scoreboard.activation_log[k].is_private && u_scoreboard.activation_log[k].core == core &&
          u_scoreboard.activation_log[k].id == number && u_scoreboard.activation_log[k].cycle >= since)
        count = count + 1;
    return count;
  endfunction

  // Every link must get its receive credits back once the clusters are idle
  task automatic check_links();
    if (u_cluster0.rx_credits != CLUSTER_RX_DEPTH || u_cluster1.rx_credits != CLUSTER_RX_DEPTH ||
        u_cluster2.rx_credits != CLUSTER_RX_DEPTH || u_cluster3.rx_credits != CLUSTER_RX_DEPTH)
      report($sformatf("receive credits held by the clusters: %0d %0d %0d %0d, expected %0d each",
                       u_cluster0.rx_credits, u_cluster1.rx_credits, u_cluster2.rx_credits,
                       u_cluster3.rx_credits, CLUSTER_RX_DEPTH));
  endtask

  // Wait until everything owed has been delivered and ended
  task automatic drain(input int limit);
    int start;
    release_clusters();
    start = u_scoreboard.cycle;
    while (u_scoreboard.owed(0) != 0 || !clusters_idle() || u_source.waiting() != 0) begin
      main_cycles(32);
      if (u_scoreboard.cycle - start > limit) begin
        report($sformatf("traffic did not drain within %0d cycles", limit));
        void'(u_scoreboard.owed(1));
        return;
      end
    end
    main_cycles(60);
    if (u_scoreboard.owed(0) != 0)
      void'(u_scoreboard.owed(1));
    check_links();
  endtask

  // ==========================================================================
  // Reset steps
  // ==========================================================================
  // Reset from time zero: both resets held for 30 ns with the clocks running,
  // released at unrelated times.
  task automatic start_up();
    main_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(25.0ns);
    u_scoreboard.checking = 1;
    $asserton;
    #((5.0 + 0.37 * (seed % 7)) * 1ns);
    main_rst_n = 1'b1;
    #((0.9 + 0.23 * (seed % 5)) * 1ns);
    fabric_rst_n = 1'b1;
    wait_init(4000);
  endtask

  task automatic pulse_reset(input bit main, input bit fabric, input real length_ns);
    if (main)
      main_rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    #(length_ns * 1ns);
    main_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Interrupt sets used by several runs
  // ==========================================================================
  int message_ids [$];
  int message_index [$];
  int offered_cycle [2048];
  bit stop_traffic = 0;
  int threads      = 0;

  initial
    for (int id = 0; id < 2048; id++)
      offered_cycle[id] = -NEVER;

  // Sixteen cores, four in each slice, take most of the traffic
  function automatic int hot_core(input int k);
    return (k * 4 + k / 4) % 64;
  endfunction

  // spread: 0 the hot cores, 1 any core, 2 slice 0 alone, whose update
  // queue then holds back the message FIFO, 3 slice 3 alone
  function automatic int pick_core(input int spread);
    case (spread)
      0:       return hot_core($urandom_range(15, 0));
      1:       return $urandom_range(63, 0);
      2:       return $urandom_range(15, 0);
      default: return $urandom_range(63, 48);
    endcase
  endfunction

  function automatic int message_level(input int level, input bit bit_one_clear);
    if (bit_one_clear)
      return level == 2 ? 1 : level & ~2;
    return level;
  endfunction

  // Random IDs above the wired lines, each behind its own translation entry.
  // With bit_one_clear, every priority has bit 1 at zero.
  task automatic program_message_set(input int count, input int spread, input int first_index,
                                     input bit bit_one_clear = 0);
    int id;
    int used [2048];
    message_ids.delete();
    message_index.delete();
    for (int k = 0; k < 2048; k++)
      used[k] = 0;
    for (int k = 0; k < count; k++) begin
      do
        id = $urandom_range(1983, 256);
      while (used[id]);
      used[id] = 1;
      message_ids.push_back(id);
      message_index.push_back((first_index + k * 5) % TRANSLATION_ENTRIES);
      program_config(id, message_level($urandom_range(120, 1), bit_one_clear), $urandom_range(1, 0), 1, 0,
                     pick_core(spread));
      program_translation(message_index[k], id);
    end
  endtask

  // Blocker k keeps core k busy at priority 2 while its END is held
  function automatic int blocker(input int core);
    return 1984 + core;
  endfunction

  task automatic program_blocker(input int core);
    program_config(blocker(core), 2, 0, 1, 0, core);
  endtask

  task automatic make_busy(input int core);
    hold_end(core, 1);
    raise_blocker(core);
  endtask

  // Blockers can also be raised by message, through translation entries
  // 2 + 5k that no message set of the cores run overwrites
  bit blocker_routed [64];

  function automatic int blocker_index(input int core);
    return 2 + 5 * core;
  endfunction

  task automatic route_blockers();
    for (int core = 0; core < 64; core++) begin
      program_translation(blocker_index(core), blocker(core));
      blocker_routed[core] = 1;
    end
  endtask

  task automatic raise_blocker(input int core);
    if (blocker_routed[core])
      send_message(blocker_index(core));
    else
      set_pending(blocker(core));
  endtask

  // Every core holds its blocker, active and unacknowledged or not yet ended
  task automatic wait_blockers(input int since, input int first_core = 0, input int last_core = 63);
    int start;
    start = u_scoreboard.cycle;
    for (int core = first_core; core <= last_core; core++)
      while (u_scoreboard.activations_of(blocker(core), since) == 0) begin
        main_cycles(8);
        if (u_scoreboard.cycle - start > 2000) begin
          report($sformatf("blocker of core %0d was not delivered", core));
          return;
        end
      end
  endtask

  task automatic wait_sent();
    while (u_source.waiting() != 0)
      fabric_cycles(4);
  endtask

  function automatic bit message_free(input int id);
    return u_scoreboard.shared_idle(id) && u_scoreboard.cycle - offered_cycle[id] > 400;
  endfunction

  task automatic offer(input int k);
    offered_cycle[message_ids[k]] = u_scoreboard.cycle;
    send_message(message_index[k]);
  endtask

  // ==========================================================================
  // Traffic threads
  // ==========================================================================
  task automatic message_thread(input int gap_max, input int reject_rate);
    threads = threads + 1;
    while (!stop_traffic) begin
      if (u_source.waiting() < 2) begin
        if (reject_rate > 0 && $urandom_range(reject_rate - 1, 0) == 0) begin
          logic [63:0] data;
          int          index;
          index = message_index[$urandom_range(message_index.size() - 1, 0)];
          data  = message_data(index, translation_tag[index]);
          case ($urandom_range(3, 0))
            0: data[43:36] = data[43:36] ^ 8'h5A;
            1: data[63:56] = 8'h01;
            2: data[31:5]  = 27'h100;
            default: data = message_data(511 - index % 7, 20'hFFFFF);
          endcase
          u_source.push(data);
        end
        else begin
          int k;
          k = $urandom_range(message_ids.size() - 1, 0);
          if (message_free(message_ids[k]))
            offer(k);
        end
      end
      fabric_cycles($urandom_range(gap_max, 1));
    end
    threads = threads - 1;
  endtask

  task automatic register_thread();
    logic [31:0] data;
    int          status;
    threads = threads + 1;
    while (!stop_traffic) begin
      int choice;
      int k;
      int id;
      choice = $urandom_range(99, 0);
      k      = $urandom_range(message_ids.size() - 1, 0);
      id     = message_ids[k];
      if (choice < 12)
        read_register(REG_CONFIG + 18'(4 * id), data);
      else if (choice < 22) begin
        int active;
        active = u_scoreboard.some_active($urandom_range(2047, 0));
        if (active >= 0)
          read_register(REG_CONFIG + 18'(4 * active), data);
      end
      else if (choice < 30)
        read_register(pending_address(config_target(u_scoreboard.config_now[id]), id), data);
      else if (choice < 38) begin
        int waiting;
        waiting = u_scoreboard.some_waiting($urandom_range(2047, 0));
        if (waiting >= 0)
          read_register(pending_address(config_target(u_scoreboard.config_now[waiting]), waiting), data);
      end
      else if (choice < 48) begin
        if (message_free(id)) begin
          offered_cycle[id] = u_scoreboard.cycle;
          set_pending(id);
        end
      end
      else if (choice < 53) begin
        int waiting;
        waiting = u_scoreboard.some_waiting($urandom_range(2047, 0));
        if (waiting >= 256 && waiting < 1984) begin
          logic [15:0] word;
          word = u_scoreboard.config_now[waiting];
          if ($urandom_range(1, 0))
            clear_pending(waiting);
          else
            program_config(waiting, $urandom_range(120, 1), word[7], 1, 0, config_target(word));
        end
      end
      else if (choice < 63) begin
        logic [15:0] word;
        word = u_scoreboard.config_now[id];
        if (!word[8] || message_free(id))
          program_config(id, $urandom_range(120, 1), $urandom_range(1, 0), $urandom_range(9, 0) != 0, 0,
                         $urandom_range(3, 0) == 0 ? pick_core(1) : config_target(word));
      end
      else if (choice < 66) begin
        int index;
        index = u_scoreboard.some_private_waiting($urandom_range(2047, 0));
        if (index < 0)
          index = private_cores[$urandom_range(private_cores.size() - 1, 0)] * 32 + 3;
        read_register(REG_PRIVATE + 18'(4 * index), data);
      end
      else if (choice < 68)
        read_register(REG_PRIVATE + 18'(4 * $urandom_range(2047, 0)), data);
      else if (choice < 72)
        read_register(REG_TRANSLATION + 18'(4 * message_index[k]), data);
      else if (choice < 75)
        read_register(REG_REJECT_COUNT, data);
      else if (choice < 78)
        read_status(data);
      else if (choice < 84) begin
        case ($urandom_range(3, 0))
          0: expect_error(0, REG_CONFIG + 18'(4 * id), 3'b001);
          1: expect_error(1, REG_CONFIG + 18'(4 * id + 2), 3'b010);
          2: expect_error(0, 18'h08000 + 18'(4 * $urandom_range(255, 0)), 3'b010);
          default: expect_error($urandom_range(1, 0), 18'h00014, 3'b010);
        endcase
      end
      else if (choice < 87) begin
        // writes to read-only registers are ignored
        case ($urandom_range(2, 0))
          0: write_register(REG_STATUS, 32'hFFFF_FFFF);
          1: write_register(REG_BIST_RESULT + 18'(4 * $urandom_range(18, 0)), 32'h0000_0003);
          default: write_register(pending_address($urandom_range(63, 0), id), 32'hFFFF_FFFF);
        endcase
      end
      fabric_cycles($urandom_range(20, 2));
    end
    threads = threads - 1;
  endtask

  int edge_lines [$];
  int level_lines [$];

  task automatic program_lines(input int edges, input int levels);
    edge_lines.delete();
    level_lines.delete();
    for (int line = 0; line < edges + levels; line++) begin
      bit level;
      level = line >= edges;
      program_config(line, $urandom_range(120, 1), $urandom_range(1, 0), 1, level, pick_core(0));
      if (level)
        level_lines.push_back(line);
      else
        edge_lines.push_back(line);
    end
  endtask

  task automatic edge_thread();
    threads = threads + 1;
    while (!stop_traffic) begin
      int line;
      line = edge_lines[$urandom_range(edge_lines.size() - 1, 0)];
      if (u_scoreboard.shared_idle(line) && !wired_irq[line]) begin
        off_edge();
        u_wired.pulse(line, 4.0 + $urandom_range(36, 0));
      end
      main_cycles($urandom_range(60, 10));
    end
    threads = threads - 1;
  endtask

  task automatic level_thread();
    threads = threads + 1;
    while (!stop_traffic) begin
      int line;
      line = level_lines[$urandom_range(level_lines.size() - 1, 0)];
      if (u_scoreboard.shared_idle(line) && !wired_irq[line]) begin
        off_edge();
        u_wired.set_line(line, 1);
        main_cycles($urandom_range(1500, 300));
        off_edge();
        u_wired.set_line(line, 0);
      end
      main_cycles($urandom_range(200, 50));
    end
    threads = threads - 1;
  endtask

  int private_cores [$];

  task automatic program_private_set();
    private_cores.delete();
    for (int k = 0; k < 16; k++) begin
      int core;
      core = hot_core(k);
      private_cores.push_back(core);
      program_private(core, 3, $urandom_range(120, 1), 0, 1);
      program_private(core, 17, $urandom_range(120, 1), 1, 1);
    end
  endtask

  task automatic private_thread();
    threads = threads + 1;
    while (!stop_traffic) begin
      int core;
      int number;
      int index;
      core   = private_cores[$urandom_range(private_cores.size() - 1, 0)];
      number = $urandom_range(1, 0) ? 3 : 17;
      index  = core * 32 + number;
      if (u_scoreboard.private_idle(index))
        cluster_send(core, make_flit(FLIT_PRIVATE_SET, core % 16, 1, number, 0));
      else if ($urandom_range(7, 0) == 0 && held_at(core) > 0)
        cluster_send(core, make_flit(FLIT_PRIVATE_CLEAR, core % 16, 1, number, 0));
      main_cycles($urandom_range(120, 20));
    end
    threads = threads - 1;
  endtask

  // Busy cores collect pending interrupts that are later delivered in order
  task automatic phase_thread();
    threads = threads + 1;
    while (!stop_traffic) begin
      int core;
      int slice;
      core  = pick_core(0);
      slice = $urandom_range(3, 0);
      case ($urandom_range(2, 0))
        0: begin
          make_busy(core);
          main_cycles($urandom_range(1200, 500));
          hold_end(core, 0);
        end
        1: begin
          hold_acknowledge(core, 1);
          main_cycles($urandom_range(400, 100));
          hold_acknowledge(core, 0);
        end
        default: begin
          hold_credit(slice, 1);
          main_cycles($urandom_range(300, 50));
          hold_credit(slice, 0);
        end
      endcase
      main_cycles($urandom_range(400, 100));
    end
    threads = threads - 1;
  endtask

  task automatic stop_threads();
    stop_traffic = 1;
    wait (threads == 0);
    stop_traffic = 0;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    int          length;
    int          start;
    int          delivered;
    logic [31:0] data;
    length = 8000;
    void'($value$plusargs("cycles=%d", length));
    watchdog_cycles = length + 60000;
    start_up();

    for (int core = 0; core < 64; core++)
      set_end_delay(core, (core / 4) % 4 == 1 ? 400 : 16);
    program_message_set(96, 0, 0);
    program_lines(16, 6);
    program_private_set();
    for (int k = 0; k < 16; k++)
      program_blocker(hot_core(k));

    start     = u_scoreboard.cycle;
    delivered = u_scoreboard.activations + u_scoreboard.private_activations;
    fork
      message_thread(6, 40);
      register_thread();
      edge_thread();
      level_thread();
      private_thread();
      phase_thread();
    join_none
    main_cycles(length);
    stop_threads();
    for (int line = 0; line < 256; line++)
      if (wired_irq[line]) begin
        off_edge();
        u_wired.set_line(line, 0);
      end
    drain(20000);

    $display("FIGURE interrupts_per_kcycle %0d",
             (u_scoreboard.activations + u_scoreboard.private_activations - delivered) * 1000 /
             (u_scoreboard.cycle - start));
    $display("FIGURE message_to_activate_cycles %0d", u_scoreboard.message_latency_min);
    main_cycles(200);
    read_register(REG_REJECT_COUNT, data);
    if (data == 0)
      report("no message was rejected");
  endtask

  // ==========================================================================
  // Run: message storm
  // ==========================================================================
  task automatic storm_reader(input int rounds);
    logic [31:0] data;
    int          begin_cycle;
    int          worst;
    threads = threads + 1;
    worst   = 0;
    for (int round = 0; round < rounds; round++) begin
      int id;
      int pause;

      // PENDING reads back to back in the pause, so that READ_DATA meets the
      // ACTIVATED and ENDED traffic in slice 0's notify arbiter
      pause = u_scoreboard.cycle + 150;
      while (u_scoreboard.cycle < pause) begin
        id = message_ids[$urandom_range(message_ids.size() - 1, 0)];
        read_register(pending_address(config_target(u_scoreboard.config_now[id]), id), data);
      end

      id          = message_ids[$urandom_range(message_ids.size() - 1, 0)];
      begin_cycle = u_scoreboard.cycle;
      read_register(pending_address(config_target(u_scoreboard.config_now[id]), id), data);
      if (u_scoreboard.cycle - begin_cycle > worst)
        worst = u_scoreboard.cycle - begin_cycle;
      begin_cycle = u_scoreboard.cycle;
      program_config(id, u_scoreboard.config_now[id][6:0], u_scoreboard.config_now[id][7], 1, 0,
                     config_target(u_scoreboard.config_now[id]));
      if (u_scoreboard.cycle - begin_cycle > worst)
        worst = u_scoreboard.cycle - begin_cycle;
    end
    $display("FIGURE storm_register_access_cycles %0d", worst);
    if (worst > 1500)
      report($sformatf("register access took %0d cycles during the storm", worst));
    threads = threads - 1;
  endtask

  // Offers every ID of the message set as soon as it is free, for length cycles
  task automatic flood(input int length);
    int start;
    int next;
    start = u_scoreboard.cycle;
    next  = 0;
    while (u_scoreboard.cycle - start < length) begin
      int tries;
      tries = 0;
      while (u_source.waiting() < 3 && tries < message_ids.size()) begin
        logic [63:0] data;
        data = message_data(message_index[next], translation_tag[message_index[next]]);
        if (u_scoreboard.shared_unset(message_ids[next]) && !u_source.holds(data))
          offer(next);
        next  = (next + 1) % message_ids.size();
        tries = tries + 1;
      end
      fabric_cycles(1);
      off_edge();
    end
  endtask

  task automatic run_storm();
    int length;
    int start;
    int delivered;
    int accepted;
    length          = 4000;
    watchdog_cycles = 60000;
    start_up();
    program_message_set(192, 2, 64);

    u_scoreboard.latency_message = 480;
    u_scoreboard.active_margin   = 400;
    u_source.gap_min = 0;
    u_source.gap_max = 0;
    start     = u_scoreboard.cycle;
    delivered = u_scoreboard.activations;
    accepted  = u_source.accepted;
    fork
      storm_reader(length / 300);
    join_none
    flood(length);
    $display("FIGURE storm_interrupts_per_kcycle %0d",
             (u_scoreboard.activations - delivered) * 1000 / (u_scoreboard.cycle - start));
    $display("FIGURE storm_ready_low_cycles %0d", u_scoreboard.ready_low_offered);
    if (u_scoreboard.ready_low_offered == 0)
      report("msg_ready never fell during the storm");
    wait (threads == 0);
    drain(20000);
    if (u_scoreboard.activations - delivered != u_source.accepted - accepted)
      report($sformatf("%0d messages accepted, %0d interrupts delivered", u_source.accepted - accepted,
                       u_scoreboard.activations - delivered));

    // every ACTIVATED and ENDED reached u_config: no active bit is left set
    foreach (message_ids[k]) begin
      logic [31:0] data;
      read_register(REG_CONFIG + 18'(4 * message_ids[k]), data);
      if (data[16])
        report($sformatf("CONFIG[%0d] still active after the storm drained", message_ids[k]));
    end

    // a shorter storm on slice 3, whose update and receive queues stay
    // shallow in the first one
    program_message_set(96, 3, 320);
    delivered = u_scoreboard.activations;
    accepted  = u_source.accepted;
    flood(length / 2);
    drain(20000);
    if (u_scoreboard.activations - delivered != u_source.accepted - accepted)
      report($sformatf("slice 3: %0d messages accepted, %0d interrupts delivered", u_source.accepted - accepted,
                       u_scoreboard.activations - delivered));
  endtask

  // ==========================================================================
  // Run: retarget of a pending interrupt
  // ==========================================================================
  task automatic wait_activation(input int id, input int since, input int limit);
    int start;
    start = u_scoreboard.cycle;
    while (u_scoreboard.activations_of(id, since) == 0) begin
      main_cycles(8);
      if (u_scoreboard.cycle - start > limit) begin
        report($sformatf("shared %0d was not delivered within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic run_retarget();
    int      mark;
    int      nested;
    record_t record;
    record_t other;
    watchdog_cycles = 80000;
    start_up();
    program_blocker(3);
    program_blocker(40);
    program_blocker(20);

    // pending at core 3, moved to core 40, then disabled
    program_config(100, 40, 0, 1, 0, 3);
    make_busy(3);
    make_busy(40);
    main_cycles(100);
    set_pending(100);
    main_cycles(200);
    expect_pending(3, 100, 1);
    program_config(100, 40, 0, 1, 0, 40);
    main_cycles(200);
    expect_pending(3, 100, 0);
    expect_pending(40, 100, 1);
    program_config(100, 40, 0, 0, 0, 40);
    main_cycles(200);
    mark = u_scoreboard.cycle;
    hold_end(3, 0);
    hold_end(40, 0);
    main_cycles(300);
    if (u_scoreboard.activations_of(100, mark) != 0)
      report("disabled shared 100 was delivered after the retarget");
    expect_pending(3, 100, 0);
    expect_pending(40, 100, 1);

    // enabling it again delivers it once, at the new core
    mark = u_scoreboard.cycle;
    program_config(100, 40, 0, 1, 0, 40);
    wait_activation(100, mark, 1000);
    main_cycles(300);
    record = u_scoreboard.last_activation(100);
    if (u_scoreboard.activations_of(100, mark) != 1 || record.core != 40)
      report($sformatf("shared 100 delivered %0d times, last at core %0d, expected once at core 40",
                       u_scoreboard.activations_of(100, mark), record.core));
    drain(4000);

    // retarget to another slice while the new core runs at priority 10
    program_config(1992, 10, 0, 1, 0, 20);
    program_config(100, 32, 0, 1, 0, 3);
    program_config(101, 20, 0, 1, 0, 20);
    hold_end(20, 1);
    set_pending(1992);
    main_cycles(100);
    program_config(100, 32, 0, 1, 0, 20);
    main_cycles(200);
    set_pending(100);
    set_pending(101);
    main_cycles(200);
    expect_pending(20, 100, 1);
    expect_pending(20, 101, 1);
    set_end_delay(20, 300);
    mark = u_scoreboard.cycle;
    hold_end(20, 0);
    wait_activation(101, mark, 1000);
    if (u_scoreboard.activations_of(100, mark) != 0)
      report("shared 100 at priority 32 was delivered before 101 at priority 20");
    wait_activation(100, mark, 2000);
    record = u_scoreboard.last_activation(100);
    if (record.core != 20 || record.priority_value != 32)
      report($sformatf("shared 100 delivered at core %0d priority %0d, expected core 20 priority 32",
                       record.core, record.priority_value));
    other = u_scoreboard.last_activation(101);
    if (other.cycle > record.cycle)
      report("shared 101 was delivered after 100");
    drain(4000);

    // Lookup during a retarget (protocol models 4.3). Shared 1700 is retargeted
    // from core 3 to core 40 with one message just before the CONFIG write and
    // one at an offset into it. Both cores are busy throughout, so the ID must
    // end pending at core 40 alone and be delivered there exactly once.
    program_translation(400, 1700);
    for (int offset = 0; offset < 16; offset += 2) begin
      program_config(1700, 40, 0, 1, 0, 3);
      make_busy(3);
      make_busy(40);
      main_cycles(100);
      send_message(400);
      fork
        program_config(1700, 40, 0, 1, 0, 40);
        begin
          fabric_cycles(offset);
          send_message(400);
        end
      join
      main_cycles(150);
      expect_pending(3, 1700, 0);
      expect_pending(40, 1700, 1);
      mark = u_scoreboard.cycle;
      hold_end(3, 0);
      hold_end(40, 0);
      wait_activation(1700, mark, 1000);
      main_cycles(150);
      record = u_scoreboard.last_activation(1700);
      if (u_scoreboard.activations_of(1700, mark) != 1 || record.core != 40)
        report($sformatf("offset %0d: shared 1700 delivered %0d times, last at core %0d, expected once at core 40",
                         offset, u_scoreboard.activations_of(1700, mark), record.core));
      drain(4000);
    end

    // Every core fills its delivery queue with one shared ID from each
    // quarter, nested by priority, while its acknowledges are held. A pending
    // private best is then cleared, and the private behind it must follow
    // once the queue drains.
    nested = irqd_slice_pkg::DELIVERY_DEPTH < 4 ? irqd_slice_pkg::DELIVERY_DEPTH : 4;
    mark   = u_scoreboard.cycle;
    for (int core = 0; core < 64; core++) begin
      hold_acknowledge(core, 1);
      for (int quarter = 0; quarter < 4; quarter++)
        program_config(quarter_id(core, quarter), 80 - 20 * quarter, quarter % 2, 1, 0, core);
      program_private(core, 5, 30, 0, 1);
      program_private(core, 9, 35, 1, 1);
      for (int quarter = 0; quarter < 4; quarter++)
        program_translation(4 * core + quarter, quarter_id(core, quarter));
    end
    for (int quarter = 0; quarter < 4; quarter++)
      for (int core = 0; core < 64; core++)
        send_message(4 * core + quarter);
    wait_sent();
    main_cycles(100);
    for (int core = 0; core < 64; core++) begin
      if (u_scoreboard.activations_at(core, mark) != nested)
        report($sformatf("core %0d: %0d activations with acknowledges held, expected %0d", core,
                         u_scoreboard.activations_at(core, mark), nested));
      cluster_send(core, make_flit(FLIT_PRIVATE_SET, core % 16, 1, 5, 0));
      cluster_send(core, make_flit(FLIT_PRIVATE_SET, core % 16, 1, 9, 0));
    end
    main_cycles(100);
    for (int core = 0; core < 64; core++)
      cluster_send(core, make_flit(FLIT_PRIVATE_CLEAR, core % 16, 1, 5, 0));
    main_cycles(100);
    drain(8000);
    for (int core = 0; core < 64; core++) begin
      for (int quarter = 0; quarter < 4; quarter++)
        if (u_scoreboard.activations_of(quarter_id(core, quarter), mark) != 1)
          report($sformatf("core %0d: shared %0d delivered %0d times", core, quarter_id(core, quarter),
                           u_scoreboard.activations_of(quarter_id(core, quarter), mark)));
      if (private_activations_of(core, 9, mark) != 1 || private_activations_of(core, 5, mark) != 0)
        report($sformatf("core %0d: privates 5 and 9 delivered %0d and %0d times, expected 0 and 1", core,
                         private_activations_of(core, 5, mark), private_activations_of(core, 9, mark)));
    end

    // The same four IDs pend behind a busy core and are delivered by TAKEs
    // through each quarter best.
    for (int core = 0; core < 64; core++) begin
      program_blocker(core);
      make_busy(core);
    end
    main_cycles(100);
    mark = u_scoreboard.cycle;
    for (int quarter = 0; quarter < 4; quarter++)
      for (int core = 0; core < 64; core++)
        send_message(4 * core + quarter);
    wait_sent();
    main_cycles(100);
    drain(8000);
    for (int core = 0; core < 64; core++)
      for (int quarter = 0; quarter < 4; quarter++)
        if (u_scoreboard.activations_of(quarter_id(core, quarter), mark) != 1)
          report($sformatf("core %0d: shared %0d delivered %0d times after the busy core was released", core,
                           quarter_id(core, quarter), u_scoreboard.activations_of(quarter_id(core, quarter), mark)));
  endtask

  function automatic int quarter_id(input int core, input int quarter);
    return quarter == 0 ? 300 + core : 512 * quarter + 300 + core;
  endfunction

  // ==========================================================================
  // Run: CONFIG write against active-state write-back
  // ==========================================================================
  task automatic run_config_race();
    logic [31:0] data;
    int          mark;
    record_t     record;
    watchdog_cycles = 60000;
    start_up();

    for (int round = 0; round < 24; round++) begin
      int  id;
      int  core;
      int  offset;
      int  new_priority;
      bit  at_end;
      id           = 32 * (20 + round) + 3;
      core         = (round * 17 + 5) % 64;
      offset       = round / 2 - 6;
      at_end       = round % 2;
      new_priority = 10 + round;
      program_config(id, 40, round % 2, 1, 0, core);
      hold_acknowledge(core, 1);
      hold_end(core, 1);
      mark = u_scoreboard.cycle;
      set_pending(id);
      wait_activation(id, mark, 500);
      main_cycles(20);

      // acknowledge or END released a few cycles before or after the write
      if (at_end) begin
        hold_acknowledge(core, 0);
        main_cycles(120);
      end
      fork
        begin
          main_cycles(offset + 8);
          off_edge();
          if (at_end)
            hold_end(core, 0);
          else
            hold_acknowledge(core, 0);
        end
        program_config(id, new_priority, round % 2, 1, 0, core);
      join
      main_cycles(100);
      read_register(REG_CONFIG + 18'(4 * id), data);
      if (data[6:0] != new_priority || data[16] != !at_end)
        report($sformatf("CONFIG[%0d] reads %08h after the race, expected priority %0d active %0d",
                         id, data, new_priority, !at_end));

      // the next delivery uses the new priority, in some rounds after a
      // recompute of the group while the core is busy
      hold_end(core, 0);
      main_cycles(60);
      read_register(REG_CONFIG + 18'(4 * id), data);
      if (data[16])
        report($sformatf("CONFIG[%0d] still active after END", id));
      mark = u_scoreboard.cycle;
      if (round % 4 == 0) begin
        program_blocker(core);
        program_config(id + 9, 5, 0, 1, 0, core);
        make_busy(core);
        main_cycles(60);
        mark = u_scoreboard.cycle;
        set_pending(id);
        set_pending(id + 9);
        main_cycles(80);
        clear_pending(id + 9);
        main_cycles(80);
        hold_end(core, 0);
      end
      else
        set_pending(id);
      wait_activation(id, mark, 800);
      record = u_scoreboard.last_activation(id);
      if (record.priority_value != new_priority)
        report($sformatf("shared %0d delivered at priority %0d, expected %0d", id,
                         record.priority_value, new_priority));
      main_cycles(40);
    end

    // the active bit ignores writes
    write_register(REG_CONFIG + 18'(4 * 643), {15'h0, 1'b1, config_word(33, 0, 1, 0, 5)});
    read_register(REG_CONFIG + 18'(4 * 643), data);

    // an ACKNOWLEDGE that matches nothing, and flits of unknown types
    cluster_send(5, make_flit(FLIT_ACKNOWLEDGE, 5, 0, 675, 50));
    cluster_send(5, make_flit(4'h0, 5, 0, 675, 0));
    cluster_send(22, make_flit(4'h7, 6, 0, 675, 0));
    cluster_send(22, make_flit(4'hF, 6, 1, 3, 0));
    cluster_send(5, make_flit(FLIT_END, 5, 0, 1900, 127));
    main_cycles(200);
    read_register(REG_CONFIG + 18'(4 * 675), data);
    if (data[16])
      report("an ACKNOWLEDGE without its activation set the active bit");

    // the delivery queue fills with strictly better interrupts only
    begin
      int core;
      int held;
      core = 37;
      hold_acknowledge(core, 1);
      mark = u_scoreboard.cycle;
      for (int k = 0; k < 10; k++) begin
        program_config(1000 + k, 100 - 10 * k, 0, 1, 0, core);
        set_pending(1000 + k);
        main_cycles(60);
      end
      held = u_scoreboard.activations_at(core, mark);
      if (held != irqd_slice_pkg::DELIVERY_DEPTH)
        report($sformatf("%0d activations while acknowledges were held, delivery queue has %0d",
                         held, irqd_slice_pkg::DELIVERY_DEPTH));
      hold_acknowledge(core, 0);
    end
    drain(6000);

    // Lookup between a CONFIG write and its PRIORITY (protocol models 4.4).
    // Shared 1701 is pending and disabled at an idle core, and a message
    // meets the write that enables it at priority 1. Every ACTIVATE must
    // carry the new entry. A second delivery is allowed only because the
    // message's SET may land after the first one.
    program_translation(401, 1701);
    for (int offset = 0; offset < 16; offset += 2) begin
      int core;
      core = (offset * 5 + 9) % 64;
      program_config(1701, 1, 0, 0, 0, core);
      set_pending(1701);
      main_cycles(100);
      expect_pending(core, 1701, 1);
      mark = u_scoreboard.cycle;
      fork
        program_config(1701, 1, 0, 1, 0, core);
        begin
          fabric_cycles(offset);
          send_message(401);
        end
      join
      wait_activation(1701, mark, 1000);
      main_cycles(200);
      if (u_scoreboard.activations_of(1701, mark) > 2)
        report($sformatf("offset %0d: shared 1701 delivered %0d times for two SETs", offset,
                         u_scoreboard.activations_of(1701, mark)));
      record = u_scoreboard.last_activation(1701);
      if (record.priority_value != 1 || record.core != core)
        report($sformatf("offset %0d: shared 1701 delivered at core %0d priority %0d, expected core %0d priority 1",
                         offset, record.core, record.priority_value, core));
      drain(4000);
    end
  endtask

  // ==========================================================================
  // Run: wired lines
  // ==========================================================================
  task automatic run_wired();
    int mark;
    watchdog_cycles = 40000;
    start_up();
    program_blocker(2);
    program_blocker(33);
    program_config(5, 30, 0, 1, 1, 1);
    program_config(7, 30, 1, 1, 0, 2);
    program_config(9, 30, 0, 1, 1, 33);
    program_config(11, 30, 0, 0, 0, 45);
    program_config(12, 25, 0, 1, 1, 50);

    // a level line that stays high is served again after each END
    set_end_delay(1, 200);
    mark = u_scoreboard.cycle;
    off_edge();
    u_wired.set_line(5, 1);
    while (u_scoreboard.activations_of(5, mark) < 3 && u_scoreboard.cycle - mark < 4000)
      main_cycles(8);
    if (u_scoreboard.activations_of(5, mark) < 3)
      report("level line 5 held high was not served again after END");
    off_edge();
    u_wired.set_line(5, 0);
    mark = u_scoreboard.cycle;
    main_cycles(300);
    if (u_scoreboard.activations_of(5, mark) != 0)
      report("level line 5 was served again after it fell");

    // the same with an ACTIVATED and ENDED pair that cancels
    set_end_delay(50, 0);
    mark = u_scoreboard.cycle;
    off_edge();
    u_wired.set_line(12, 1);
    while (u_scoreboard.activations_of(12, mark) < 4 && u_scoreboard.cycle - mark < 4000)
      main_cycles(8);
    if (u_scoreboard.activations_of(12, mark) < 4)
      report("level line 12 with quick ENDs was not served again");
    off_edge();
    u_wired.set_line(12, 0);
    main_cycles(300);

    // an edge pulse that ends while its core is busy is still delivered
    make_busy(2);
    main_cycles(100);
    off_edge();
    u_wired.pulse(7, 12.0);
    main_cycles(300);
    expect_pending(2, 7, 1);
    mark = u_scoreboard.cycle;
    hold_end(2, 0);
    wait_activation(7, mark, 600);
    main_cycles(200);
    if (u_scoreboard.activations_of(7, mark) != 1)
      report($sformatf("edge line 7 delivered %0d times", u_scoreboard.activations_of(7, mark)));

    // an edge line held high is delivered once
    mark = u_scoreboard.cycle;
    off_edge();
    u_wired.set_line(7, 1);
    main_cycles(500);
    off_edge();
    u_wired.set_line(7, 0);
    main_cycles(300);
    if (u_scoreboard.activations_of(7, mark) != 1)
      report($sformatf("edge line 7 held high delivered %0d times", u_scoreboard.activations_of(7, mark)));

    // a level line that falls while pending sends CLEAR
    make_busy(33);
    main_cycles(100);
    off_edge();
    u_wired.set_line(9, 1);
    main_cycles(300);
    expect_pending(33, 9, 1);
    off_edge();
    u_wired.set_line(9, 0);
    main_cycles(300);
    expect_pending(33, 9, 0);
    mark = u_scoreboard.cycle;
    hold_end(33, 0);
    main_cycles(300);
    if (u_scoreboard.activations_of(9, mark) != 0)
      report("level line 9 was delivered after it fell");

    cancel_timing();

    // a disabled line stays pending
    off_edge();
    u_wired.pulse(11, 10.0);
    main_cycles(300);
    expect_pending(45, 11, 1);
    drain(4000);
  endtask

  // Eight edge lines rise together, at cores whose acknowledges are held so
  // that no write-back of theirs meets the lookups. With a pair, core 6
  // acknowledges shared 600 with a quick END while the lookups run, and the
  // pair cancels. Returns the cycle of each line's ACTIVATE after the rise.
  task automatic line_burst(input bit with_pair, output int offsets [8]);
    int start;
    for (int k = 0; k < 8; k++)
      hold_acknowledge(burst_core(k), 1);
    @(posedge main_clk);
    off_edge();
    start = u_scoreboard.cycle;
    for (int k = 0; k < 8; k++)
      u_wired.set_line(40 + k, 1);
    if (with_pair)
      hold_acknowledge(6, 0);
    main_cycles(50);
    off_edge();
    for (int k = 0; k < 8; k++) begin
      record_t record;
      u_wired.set_line(40 + k, 0);
      record     = u_scoreboard.last_activation(40 + k);
      offsets[k] = record.cycle - start;
      if (record.cycle < start)
        report($sformatf("edge line %0d was not delivered in the burst", 40 + k));
    end
    main_cycles(60);
    for (int k = 0; k < 8; k++)
      hold_acknowledge(burst_core(k), 0);
    main_cycles(60);
  endtask

  function automatic int burst_core(input int k);
    return 16 * (k % 4) + 8 + k / 4;
  endfunction

  // A cancelled pair makes no table access, so the lookups around it keep
  // their cycles exactly. The first burst brings the line scan, the arbiter
  // and the transmit pointers to the state that every later burst finds.
  // Before each pair, core 7 takes one more interrupt whose END is held, so
  // that the pair lands on each entry of the notify queue in turn.
  task automatic cancel_timing();
    int settled [8];
    int held [8];
    int cancelled [8];
    int mark;
    for (int k = 0; k < 8; k++) begin
      program_config(40 + k, 20 + k, 0, 1, 0, burst_core(k));
      program_config(601 + k, 60 - 5 * k, 0, 1, 0, 7);
    end
    program_config(600, 30, 0, 1, 0, 6);
    set_end_delay(6, 0);
    hold_end(7, 1);

    line_burst(0, settled);
    line_burst(0, held);
    for (int k = 0; k < 8; k++)
      if (held[k] != settled[k])
        report($sformatf("edge line %0d: ACTIVATE %0d and %0d cycles after two equal bursts", 40 + k,
                         settled[k], held[k]));

    for (int shift = 0; shift < 8; shift++) begin
      mark = u_scoreboard.cycle;
      set_pending(601 + shift);
      wait_activation(601 + shift, mark, 400);
      hold_acknowledge(6, 1);
      mark = u_scoreboard.cycle;
      set_pending(600);
      wait_activation(600, mark, 400);
      main_cycles(40);
      line_burst(1, cancelled);
      for (int k = 0; k < 8; k++)
        if (cancelled[k] != held[k])
          report($sformatf("edge line %0d: ACTIVATE %0d cycles after the rise beside a cancelled pair, %0d without",
                           40 + k, cancelled[k], held[k]));
    end
    hold_end(7, 0);
    set_end_delay(6, 16);
    main_cycles(100);
  endtask

  // ==========================================================================
  // Run: each reset alone in mid-traffic
  // ==========================================================================
  task automatic program_reset_set();
    for (int core = 0; core < 64; core++)
      set_end_delay(core, 16);
    program_message_set(32, 1, 0);
    program_private_set();
  endtask

  task automatic run_reset_alone();
    logic [31:0] data;
    int          status;
    watchdog_cycles = 60000;
    start_up();
    program_reset_set();

    // main reset alone in mid-traffic
    fork
      message_thread(3, 0);
      private_thread();
    join_none
    main_cycles(900);
    off_edge();
    main_rst_n = 1'b0;
    stop_threads();
    fabric_cycles(12);
    read_status(data);
    if (data[0])
      report("STATUS init_done high during main reset");
    expect_error(0, REG_CONFIG + 18'(4 * message_ids[0]), 3'b010);
    expect_error(1, REG_CONFIG + 18'(4 * message_ids[0]), 3'b010);
    if (u_source.waiting() == 0)
      send_message(message_index[0]);
    #(13.1ns);
    main_rst_n = 1'b1;
    read_status(data);
    if (data[0])
      report("STATUS init_done high in the first cycle after main reset");
    expect_error(0, REG_TRANSLATION + 18'(4 * message_index[0]), 3'b010);
    wait_init(4000);
    main_cycles(200);
    if (u_source.waiting() != 0)
      report("message offered when msg_ready rose was not accepted");
    read_register(REG_REJECT_COUNT, data);
    read_register(REG_CONFIG + 18'(4 * message_ids[1]), data);
    read_register(REG_TRANSLATION + 18'(4 * message_index[1]), data);
    read_register(REG_PRIVATE + 18'(4 * (private_cores[0] * 32 + 3)), data);
    read_register(pending_address(config_target(u_scoreboard.config_now[message_ids[1]]), message_ids[1]),
                  data);
    program_reset_set();
    write_register(REG_REJECT_COUNT, 0);

    // fabric reset alone in mid-traffic, with a register access in flight
    fork
      message_thread(3, 0);
      private_thread();
    join_none
    main_cycles(500);
    fork
      bus(0, REG_CONFIG + 18'(4 * message_ids[2]), 0, data, status);
      begin
        fabric_cycles(3);
        off_edge();
        fabric_rst_n = 1'b0;
      end
    join
    stop_threads();
    fabric_cycles(12);
    @(posedge fabric_clk);
    off_edge();
    fork
      begin
        fabric_rst_n = 1'b1;
      end
      read_status(data);
    join
    if (!data[0])
      report("STATUS init_done low in the first cycle after fabric reset");
    main_cycles(300);
    if (u_source.waiting() != 0)
      report("message offered when msg_ready rose was not accepted");
    read_register(REG_REJECT_COUNT, data);

    // again, with a main-domain read in the first cycle
    fork
      message_thread(3, 0);
    join_none
    main_cycles(500);
    off_edge();
    fabric_rst_n = 1'b0;
    stop_threads();
    fabric_cycles(12);
    @(posedge fabric_clk);
    off_edge();
    fork
      fabric_rst_n = 1'b1;
      read_register(REG_CONFIG + 18'(4 * message_ids[3]), data);
    join
    if (data[15:0] != u_scoreboard.config_now[message_ids[3]])
      report($sformatf("CONFIG read in the first cycle after fabric reset returned %08h", data));
    main_cycles(300);
    read_register(REG_REJECT_COUNT, data);
    fork
      message_thread(3, 0);
      private_thread();
    join_none
    main_cycles(600);
    stop_threads();
    drain(8000);
  endtask

  // ==========================================================================
  // Run: short resets swept over the clock crossings
  // ==========================================================================
  // +reset= names one kind or a list such as main:2,fabric:3,both:5. Each
  // kind is swept in turn, from the seed after its colon or else +seed.
  task automatic run_reset_sweep();
    string kinds;
    string names [$];
    int    seeds [$];
    int    start;
    if (!$value$plusargs("reset=%s", kinds))
      kinds = "both";
    start = 0;
    for (int k = 0; k <= kinds.len(); k++)
      if (k == kinds.len() || kinds[k] == ",") begin
        string item;
        int    colon;
        item  = kinds.substr(start, k - 1);
        colon = -1;
        for (int c = 0; c < item.len(); c++)
          if (item[c] == ":")
            colon = c;
        if (colon < 0) begin
          names.push_back(item);
          seeds.push_back(seed);
        end
        else begin
          names.push_back(item.substr(0, colon - 1));
          seeds.push_back(item.substr(colon + 1, item.len() - 1).atoi());
        end
        start = k + 1;
      end

    watchdog_cycles = 0;
    foreach (names[k])
      watchdog_cycles = watchdog_cycles + (names[k] == "fabric" ? 60000 : 160000);
    start_up();
    foreach (names[k]) begin
      void'($urandom(seeds[k]));
      reset_sweep(names[k]);
    end
  endtask

  task automatic reset_sweep(input string kind);
    bit          main;
    bit          fabric;
    int          crossing;
    int          begin_cycle;
    int          accepted;
    logic [31:0] data;
    int          status;
    main   = kind != "fabric";
    fabric = kind != "main";

    // measure the register crossing
    for (int core = 0; core < 64; core++)
      set_end_delay(core, 8);
    program_config(1500, 17, 1, 0, 1, 9);
    begin_cycle = u_scoreboard.cycle;
    read_register(REG_CONFIG + 18'(4 * 1500), data);
    crossing = u_scoreboard.cycle - begin_cycle + 2;
    if (crossing > 40)
      crossing = 40;
    $display("FIGURE register_crossing_cycles %0d", crossing - 2);

    // Each main reset costs a full initialization sweep, so the main and both
    // runs share the offsets, even ones to main and odd ones to both
    for (int offset = (kind == "both") ? 1 : 0; offset < crossing; offset += main ? 2 : 1) begin
      int  count;
      int  index;
      int  id;
      real phase;
      count = $urandom_range(3, 1);
      phase = (offset + $urandom_range(999, 0) / 1000.0) * main_period;

      // messages and a register read in flight, then a 20 ns reset
      if (main || offset == 0) begin
        if (offset == 0)
          program_config(1500, 17, 1, 0, 1, 9);
        for (int k = 0; k < (main ? count : 3); k++) begin
          program_config(700 + k, 20 + k, 0, 1, 0, (k * 21 + offset) % 64);
          program_translation(k, 700 + k);
        end
      end
      u_source.gap_max = 0;
      @(posedge fabric_clk);
      off_edge();
      accepted = u_source.accepted;
      for (int k = 0; k < count; k++)
        send_message(k);
      fork
        bus(0, REG_CONFIG + 18'(4 * 1500), 0, data, status);
        begin
          wait (u_source.accepted > accepted);
          #(phase * 1ns);
          fork
            pulse_reset(main, fabric, 20.0);
            begin
              #(2.0ns);
              u_source.drop_all();
            end
          join
        end
      join
      if (status == RESPONSE_OKAY && data[15:0] != u_scoreboard.config_now[1500] && !main)
        report($sformatf("CONFIG read across the reset returned %08h", data));

      // the first accesses after the reset get fresh answers only
      if (main) begin
        wait_init(4000);
        read_register(REG_REJECT_COUNT, data);
        if (data != 0)
          report($sformatf("REJECT_COUNT is %0d after main reset: a stale message was replayed", data));
      end
      else begin
        main_cycles(200);
        read_register(REG_REJECT_COUNT, data);
        if (data != 0)
          report($sformatf("REJECT_COUNT is %0d after fabric reset: stale FIFO entries were read", data));
      end
      if (main || offset == 0) begin
        program_config(900, 44, 1, 1, 0, (offset * 7) % 64);
        program_translation(300, 900);
      end
      read_register(REG_CONFIG + 18'(4 * 900), data);
      if (data[15:0] != 16'(config_word(44, 1, 1, 0, main ? (offset * 7) % 64 : 0)))
        report($sformatf("CONFIG[900] read %08h after reset, a stale answer", data));
      begin_cycle = u_scoreboard.cycle;
      send_message(300);
      wait_activation(900, begin_cycle, 600);
      main_cycles(30);
      if (u_scoreboard.activations_of(900, begin_cycle) != 1)
        report($sformatf("message after reset delivered %0d times",
                         u_scoreboard.activations_of(900, begin_cycle)));
      if (main)
        for (int k = 0; k < 4; k++)
          if (u_scoreboard.activations_of(700 + k, begin_cycle) != 0)
            report($sformatf("shared %0d from before the reset delivered afterwards", 700 + k));
    end
    drain(4000);
  endtask

  // ==========================================================================
  // Run: every core of every slice
  // ==========================================================================
  // All 64 cores wait behind their blockers with one shared ID each in quarter
  // 0 of the ID space, and are then released one at a time or all at once.
  task automatic wait_all(input int first_id, input int since);
    int start;
    start = u_scoreboard.cycle;
    for (int core = 0; core < 64; core++)
      while (u_scoreboard.activations_of(first_id + 4 * core, since) == 0) begin
        main_cycles(8);
        if (u_scoreboard.cycle - start > 4000) begin
          report($sformatf("shared %0d at core %0d was not delivered", first_id + 4 * core, core));
          return;
        end
      end
  endtask

  task automatic hold_all(input int first_id);
    int mark;
    mark = u_scoreboard.cycle;
    for (int core = 0; core < 64; core++)
      make_busy(core);
    wait_blockers(mark);
    for (int core = 0; core < 64; core++) begin
      program_config(first_id + 4 * core, 8 + (core * 37) % 110, core % 2, 1, 0, core);
      set_pending(first_id + 4 * core);
    end
    main_cycles(100);
  endtask

  task automatic run_cores();
    int mark;
    watchdog_cycles = 80000;
    start_up();

    // group rebuild from an unwritten mirror entry at every slice
    mark = u_scoreboard.cycle;
    for (int slice = 0; slice < 4; slice++) begin
      program_config(1600 + 4 * slice, 40, 0, 0, 0, 16 * slice + 5);
      program_config(1601 + 4 * slice, 50, 0, 1, 0, 16 * slice + 5);
      set_pending(1600 + 4 * slice);
      set_pending(1601 + 4 * slice);
      main_cycles(60);
      clear_pending(1601 + 4 * slice);
    end
    main_cycles(300);
    for (int slice = 0; slice < 4; slice++) begin
      if (u_scoreboard.activations_of(1600 + 4 * slice, mark) != 0)
        report($sformatf("disabled shared %0d delivered at slice %0d", 1600 + 4 * slice, slice));
      clear_pending(1600 + 4 * slice);
    end
    drain(4000);

    for (int core = 0; core < 64; core++) begin
      set_end_delay(core, 16);
      program_blocker(core);
    end
    route_blockers();

    // released from core 63 down
    hold_all(256);
    mark = u_scoreboard.cycle;
    for (int core = 63; core >= 0; core--) begin
      hold_end(core, 0);
      main_cycles(12);
    end
    wait_all(256, mark);
    drain(4000);

    // released from core 0 up
    hold_all(257);
    mark = u_scoreboard.cycle;
    for (int core = 0; core < 64; core++) begin
      hold_end(core, 0);
      main_cycles(12);
    end
    wait_all(257, mark);
    drain(4000);

    // released together, with a private ID waiting at every core
    for (int core = 0; core < 64; core++)
      program_private(core, 9 + core % 16, 8 + (core * 53) % 110, core % 3 == 0, 1);
    hold_all(258);
    for (int core = 0; core < 64; core++) begin
      cluster_send(core, make_flit(FLIT_PRIVATE_SET, core % 16, 1, 9 + core % 16, 0));
      main_cycles(2);
    end
    main_cycles(200);

    // PENDING reads of slice 0 while every core ends at once, so that their
    // READ_DATA waits for a notify credit behind ACTIVATED and ENDED
    mark = u_scoreboard.cycle;
    for (int core = 0; core < 64; core++)
      hold_end(core, 0);
    for (int core = 0; core < 12; core++) begin
      logic [31:0] data;
      read_register(pending_address(core, 258 + 4 * core), data);
    end
    wait_all(258, mark);
    drain(6000);
    for (int core = 0; core < 64; core++)
      if (private_activations_of(core, 9 + core % 16, mark) != 1)
        report($sformatf("private %0d of core %0d delivered %0d times", 9 + core % 16, core,
                         private_activations_of(core, 9 + core % 16, mark)));

    private_parity();
    notify_collision();

    // messages to slice 3 while its cores end together, with bit 1 of every
    // priority at zero so that a queue bit stuck at one shows in the ACTIVATE
    program_message_set(96, 3, 320, 1);
    for (int core = 48; core < 64; core++)
      make_busy(core);
    u_source.gap_min = 0;
    u_source.gap_max = 0;
    fork
      flood(3000);
      begin
        main_cycles(1500);
        for (int core = 48; core < 64; core++)
          hold_end(core, 0);
      end
    join
    drain(20000);

    private_burst();

    // blockers at priority 100, running and then unacknowledged, each with a
    // less urgent ID waiting behind them
    for (int core = 0; core < 64; core++)
      program_config(blocker(core), 100, 0, 1, 0, core);
    hold_low(259, 0);
    hold_low(512, 1);
  endtask

  // Slice 3's private engine serves TAKEs ahead of the top's private updates.
  // Once released, the slice's cores take four waiting private IDs each with
  // short ENDs, so the second PRIVATE write from the top holds the update
  // queue while the messages behind it fill the queue.
  task automatic private_burst();
    int mark;
    mark = u_scoreboard.cycle;
    for (int core = 48; core < 64; core++) begin
      make_busy(core);
      for (int word = 0; word < 4; word++)
        program_private(core, 4 * word + 2, 3 + word, 0, 1);
    end
    wait_blockers(mark, 48, 63);
    for (int core = 48; core < 64; core++)
      for (int word = 0; word < 4; word++) begin
        cluster_send(core, make_flit(FLIT_PRIVATE_SET, core % 16, 1, 4 * word + 2, 0));
        main_cycles(2);
      end
    main_cycles(100);

    mark = u_scoreboard.cycle;
    fork
      flood(600);
      // release
      begin
        main_cycles(100);
        for (int core = 48; core < 64; core++) begin
          set_end_delay(core, 2);
          hold_end(core, 0);
        end
      end
      // private accesses, the first started just before the release
      begin
        logic [31:0] data;
        main_cycles(90);
        program_private(52, 29, 40, 1, 1);
        program_private(53, 29, 44, 0, 1);
        read_register(REG_PRIVATE + 18'(4 * (54 * 32 + 29)), data);
        program_private(55, 29, 48, 1, 0);
      end
    join
    drain(20000);
    for (int core = 48; core < 64; core++)
      set_end_delay(core, 16);

    for (int core = 48; core < 64; core++)
      for (int word = 0; word < 4; word++)
        if (private_activations_of(core, 4 * word + 2, mark) != 1)
          report($sformatf("private %0d of core %0d delivered %0d times in the burst", 4 * word + 2, core,
                           private_activations_of(core, 4 * word + 2, mark)));
    for (int core = 52; core < 56; core++) begin
      logic [31:0] data;
      read_register(REG_PRIVATE + 18'(4 * (core * 32 + 29)), data);
    end
  endtask

  // Every core's private ID waits behind its blocker and is released one
  // cycle later in the second pass. Each ACTIVATE then reads the private best
  // an even and an odd number of cycles after it was written, so that a best
  // that does not hold its value shows in one of the two.
  task automatic private_parity();
    for (int pass = 0; pass < 2; pass++) begin
      int mark;
      mark = u_scoreboard.cycle;
      for (int core = 0; core < 64; core++)
        make_busy(core);
      wait_blockers(mark);
      for (int core = 0; core < 64; core++) begin
        cluster_send(core, make_flit(FLIT_PRIVATE_SET, core % 16, 1, 9 + core % 16, 0));
        main_cycles(2);
      end
      main_cycles(100 + pass);
      mark = u_scoreboard.cycle;
      for (int core = 0; core < 64; core++)
        hold_end(core, 0);
      drain(4000);
      for (int core = 0; core < 64; core++)
        if (private_activations_of(core, 9 + core % 16, mark) != 1)
          report($sformatf("pass %0d: private %0d of core %0d delivered %0d times", pass, 9 + core % 16, core,
                           private_activations_of(core, 9 + core % 16, mark)));
    end
  endtask

  // Register reads of slice 0 meet the ACTIVATED burst of its sixteen cores,
  // released at a later phase in each round, so that READ_DATA and the
  // receive notifications ask the notify arbiter in the same cycles
  task automatic notify_collision();
    for (int core = 0; core < 16; core++) begin
      program_config(1700 + core, 40 + core, 0, 1, 0, core);
      program_translation(4 + 5 * core, 1700 + core);
    end
    for (int round = 0; round < 4; round++) begin
      int mark;
      mark = u_scoreboard.cycle;
      for (int core = 0; core < 16; core++) begin
        hold_acknowledge(core, 1);
        hold_end(core, 1);
        send_message(4 + 5 * core);
      end
      wait_sent();
      for (int core = 0; core < 16; core++)
        while (u_scoreboard.activations_of(1700 + core, mark) == 0)
          main_cycles(8);
      fork
        begin
          main_cycles(7 * round + 10);
          for (int core = 0; core < 16; core++)
            hold_acknowledge(core, 0);
        end
        for (int k = 0; k < 4; k++) begin
          logic [31:0] data;
          read_register(pending_address(k, 1700 + k), data);
          read_register(REG_PRIVATE + 18'(4 * (k * 32 + 3)), data);
        end
      join

      // every ACTIVATED and then every ENDED has reached u_config
      main_cycles(60);
      for (int core = 0; core < 16; core++)
        expect_config(1700 + core, {15'h0, 1'b1, config_word(40 + core, 0, 1, 0, core)});
      drain(2000);
      for (int core = 0; core < 16; core++)
        expect_config(1700 + core, {16'h0, config_word(40 + core, 0, 1, 0, core)});
    end
  endtask

  task automatic hold_low(input int first_id, input bit unacknowledged);
    int mark;
    mark = u_scoreboard.cycle;
    for (int core = 0; core < 64; core++) begin
      if (unacknowledged)
        hold_acknowledge(core, 1);
      else
        hold_end(core, 1);
      raise_blocker(core);
    end
    wait_blockers(mark);
    mark = u_scoreboard.cycle;
    for (int core = 0; core < 64; core++) begin
      program_config(first_id + 4 * core, 101 + core % 26, 0, 1, 0, core);
      set_pending(first_id + 4 * core);
    end
    main_cycles(150);
    for (int core = 0; core < 64; core++)
      if (u_scoreboard.activations_of(first_id + 4 * core, mark) != 0)
        report($sformatf("shared %0d at priority %0d passed the blocker of core %0d", first_id + 4 * core,
                         101 + core % 26, core));
    mark = u_scoreboard.cycle;
    for (int core = 0; core < 64; core++) begin
      hold_acknowledge(core, 0);
      hold_end(core, 0);
    end
    wait_all(first_id, mark);
    drain(4000);
  endtask


  // ==========================================================================
  // Stuck SRAM bits
  // ==========================================================================
  // The SRAM models stick a read bit for each plusarg
  // sram_faultN=INSTANCE:ADDRESS:BIT:VALUE. March C- meets a stuck 1 in its
  // first ascending r0 and a stuck 0 in its first ascending r1, so the first
  // failing address of a macro is its lowest stuck 1, else its lowest stuck 0.
  logic [BIST_MACROS-1:0] faulty_macros = '0;
  int                     first_fail [BIST_MACROS];
  int                     config_faults [$];

  function automatic int bist_index(input string instance_name);
    string unit [4] = '{"u_pending", "u_mirror", "u_summary", "u_private"};
    case (instance_name)
      "u_msi_table0": return 0;
      "u_msi_table1": return 1;
      "u_config":     return 2;
      default: ;
    endcase
    for (int slice = 0; slice < 4; slice++)
      for (int macro = 0; macro < 4; macro++)
        if (instance_name == $sformatf("u_slice%0d.%s", slice, unit[macro]))
          return 3 + 4 * slice + macro;
    return -1;
  endfunction

  task automatic read_fault_list();
    int stuck_one [BIST_MACROS];
    int stuck_zero [BIST_MACROS];
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      first_fail[macro] = 0;
      stuck_one[macro]  = NEVER;
      stuck_zero[macro] = NEVER;
    end

    for (int number = 0; number < 8; number++) begin
      string spec;
      string field [4];
      int    count;
      int    start;
      int    macro;
      if (!$value$plusargs($sformatf("sram_fault%0d=%%s", number), spec))
        continue;
      count = 0;
      start = 0;
      for (int k = 0; k <= spec.len(); k++)
        if (k == spec.len() || spec[k] == ":") begin
          if (count < 4)
            field[count] = spec.substr(start, k - 1);
          count = count + 1;
          start = k + 1;
        end
      macro = bist_index(field[0]);
      if (count != 4 || macro < 0) begin
        report($sformatf("sram_fault%0d=%s names no BIST macro", number, spec));
        continue;
      end
      faulty_macros[macro] = 1'b1;
      if (field[3].atoi() != 0)
        stuck_one[macro] = field[1].atoi() < stuck_one[macro] ? field[1].atoi() : stuck_one[macro];
      else
        stuck_zero[macro] = field[1].atoi() < stuck_zero[macro] ? field[1].atoi() : stuck_zero[macro];
      if (macro == 2)
        config_faults.push_back(field[1].atoi());
    end

    for (int macro = 0; macro < BIST_MACROS; macro++)
      if (faulty_macros[macro])
        first_fail[macro] = stuck_one[macro] != NEVER ? stuck_one[macro] : stuck_zero[macro];
  endtask

  initial
    read_fault_list();

  // Stuck bits of the faults run, in its plusargs:
  //   u_config 181 bit 9 at 1       trigger bit, a single error
  //   u_config 200 bits 9 and 3 at 1  a double error once both are written 0
  //   u_config 220 bits 16 and 9 at 1 active bit, single or double by trigger
  //   u_config 240 bit 35 at 0      check bit 3, a single error
  // Other macros carry stuck bits for the BIST run at the end.
  task automatic run_faults();
    logic [31:0] data;
    logic [15:0] word;
    int          mark;
    watchdog_cycles = 80000;
    start_up();
    begin
      int expected [6] = '{181, 200, 200, 220, 220, 240};
      bit listed;
      listed = config_faults.size() == 6;
      for (int k = 0; k < 6 && listed; k++)
        listed = config_faults[k] == expected[k];
      if (!listed)
        report("faults run without its u_config stuck bits");
    end

    // results read zero before any BIST run
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      read_register(REG_BIST_RESULT + 18'(4 * macro), data);
      if (data != 0)
        report($sformatf("BIST_RESULT[%0d] reads %08h after reset, expected 0", macro, data));
      select_macro(macro, 0, 0, 0);
    end

    // ------------------------------------------------------------------------
    // Single error in the trigger bit
    // ------------------------------------------------------------------------
    word = config_word(36, 1, 1, 0, 21);
    program_config(181, 36, 1, 1, 0, 21);
    expect_config(181, {16'h0, word});
    mark = u_scoreboard.cycle;
    hold_end(21, 1);
    set_pending(181);
    wait_activation(181, mark, 1000);
    main_cycles(100);
    expect_config(181, {15'h0, 1'b1, word});
    hold_end(21, 0);
    main_cycles(150);
    expect_config(181, {16'h0, word});

    // Line 181 is edge-triggered, so its fall must not clear it. Read without
    // correction the trigger bit would make it level-triggered.
    program_blocker(21);
    make_busy(21);
    main_cycles(100);
    off_edge();
    u_wired.pulse(181, 10.0);
    main_cycles(150);
    expect_pending(21, 181, 1);
    mark = u_scoreboard.cycle;
    hold_end(21, 0);
    wait_activation(181, mark, 600);

    // ------------------------------------------------------------------------
    // Single error in a check bit
    // ------------------------------------------------------------------------
    // The priority is chosen so that check bit 3 of the word is 1, which the
    // stuck 0 then corrupts.
    for (int level = 40; level < 100; level++) begin
      word = config_word(level, 0, 1, 0, 41);
      if (irqd_top_pkg::secded_check({16'h0, word})[3])
        break;
    end
    program_config(240, int'(word[6:0]), 0, 1, 0, 41);
    expect_config(240, {16'h0, word});
    mark = u_scoreboard.cycle;
    off_edge();
    u_wired.pulse(240, 10.0);
    wait_activation(240, mark, 600);
    main_cycles(150);
    expect_config(240, {16'h0, word});

    // ------------------------------------------------------------------------
    // Single error in the active bit
    // ------------------------------------------------------------------------
    // With the trigger written 1 only the active bit of entry 220 is wrong,
    // and only while the interrupt is not active.
    word = config_word(30, 0, 1, 1, 45);
    program_blocker(45);
    program_config(220, 30, 0, 1, 1, 45);
    expect_config(220, {16'h0, word});
    mark = u_scoreboard.cycle;
    hold_end(45, 1);
    set_pending(220);
    wait_activation(220, mark, 1000);
    main_cycles(100);
    expect_config(220, {15'h0, 1'b1, word});
    hold_end(45, 0);
    main_cycles(150);
    expect_config(220, {16'h0, word});

    // ------------------------------------------------------------------------
    // Double error in the active and trigger bits
    // ------------------------------------------------------------------------
    // Entry 220 is pending at a busy core when a trigger write makes it
    // uncorrectable. A CONFIG read then ends with ERROR, and neither a SET nor
    // a CLEAR is sent for it.
    make_busy(45);
    main_cycles(60);
    set_pending(220);
    main_cycles(100);
    expect_pending(45, 220, 1);
    program_config(220, 30, 0, 1, 0, 45);
    u_scoreboard.config_uncorrectable[220] = 1;
    expect_error(0, REG_CONFIG + 18'(4 * 220), 3'b010);
    clear_pending(220);
    main_cycles(100);
    expect_pending(45, 220, 1);

    // Its activation is delivered from the pending bit, and the write-back of
    // ACTIVATED is skipped. Written, it would leave only the trigger bit wrong
    // and the entry readable.
    mark = u_scoreboard.cycle;
    hold_end(45, 0);
    wait_activation(220, mark, 1000);
    hold_end(45, 1);
    main_cycles(100);
    expect_error(0, REG_CONFIG + 18'(4 * 220), 3'b010);
    set_pending(220);
    main_cycles(100);
    expect_pending(45, 220, 0);

    // A CONFIG write over it starts a fresh entry with active at 0, although
    // 220 is still active at core 45, and moves nothing to the new target.
    word = config_word(12, 1, 1, 1, 46);
    program_config(220, 12, 1, 1, 1, 46);
    expect_config(220, {16'h0, word});
    expect_pending(46, 220, 0);
    hold_end(45, 0);
    main_cycles(150);
    expect_config(220, {16'h0, word});
    mark = u_scoreboard.cycle;
    set_pending(220);
    wait_activation(220, mark, 600);
    drain(4000);

    // ------------------------------------------------------------------------
    // Double error in the trigger and priority bits
    // ------------------------------------------------------------------------
    // 200 is left pending at core 22, and a write that moves it to core 23
    // must not retarget it, since the old target is not known.
    program_blocker(22);
    make_busy(22);
    program_config(200, 8, 0, 1, 1, 22);
    set_pending(200);
    main_cycles(200);
    program_config(200, 68, 0, 1, 0, 22);
    u_scoreboard.config_uncorrectable[200] = 1;
    expect_error(0, REG_CONFIG + 18'(4 * 200), 3'b010);
    program_config(200, 76, 0, 0, 0, 23);
    main_cycles(150);
    expect_pending(22, 200, 1);
    expect_pending(23, 200, 0);

    // the fresh word has one error left, which is corrected
    expect_config(200, {16'h0, config_word(76, 0, 0, 0, 23)});
    program_config(200, 76, 0, 0, 0, 22);
    clear_pending(200);
    main_cycles(150);
    expect_pending(22, 200, 0);
    hold_end(22, 0);
    program_config(200, 76, 0, 1, 0, 22);
    mark = u_scoreboard.cycle;
    set_pending(200);
    wait_activation(200, mark, 1000);
    drain(4000);

    // ------------------------------------------------------------------------
    // BIST from the test port finds every stuck bit
    // ------------------------------------------------------------------------
    program_reset_set();
    bist_run(1);
    program_reset_set();
    mark = u_scoreboard.activations;
    fork
      message_thread(4, 0);
    join_none
    main_cycles(600);
    stop_threads();
    drain(4000);
    if (u_scoreboard.activations - mark < 10)
      report($sformatf("only %0d interrupts delivered after BIST", u_scoreboard.activations - mark));
  endtask

  // test_bist_select is registered at the port and the result behind it, so
  // a new selection shows in exactly the second cycle after it is driven.
  task automatic select_macro(input int macro, input bit done, input bit fail, input int address);
    bit          held_fail;
    logic [10:0] held_address;
    @(posedge main_clk);
    off_edge();
    held_fail        = test_bist_fail;
    held_address     = test_bist_address;
    test_bist_select = 5'(macro);
    @(posedge main_clk);
    off_edge();
    if (test_bist_fail !== held_fail || test_bist_address !== held_address)
      report($sformatf("test port shows macro %0d one cycle after its selection", macro));
    @(posedge main_clk);
    off_edge();
    if (test_bist_done !== done || test_bist_fail !== fail || test_bist_address !== 11'(address))
      report($sformatf("test port shows macro %0d done %0d fail %0d address %0d, expected %0d %0d %0d",
                       macro, test_bist_done, test_bist_fail, test_bist_address, done, fail, address));
  endtask

  // ==========================================================================
  // Run: memory BIST
  // ==========================================================================
  task automatic bist_run(input bit from_port);
    logic [31:0] data;
    int          start;
    int          accepted;
    int          ready_low;
    start = u_scoreboard.cycle;
    u_scoreboard.main_error_allowed = 1;
    u_scoreboard.status_check_off   = 1;
    if (from_port) begin
      @(posedge main_clk);
      off_edge();
      // a rise held for one cycle is enough to start a run
      test_bist_start = 1'b1;
      main_cycles(1);
      off_edge();
      test_bist_start = 1'b0;
    end
    else
      write_register(REG_BIST_CONTROL, 32'h1);

    data = 0;
    while (!data[1]) begin
      read_status(data);
      if (u_scoreboard.cycle - start > 4000) begin
        report("STATUS bist_running never rose");
        finish_run();
      end
    end
    u_scoreboard.bist_begin();
    quiet_clusters(1);

    // main-domain registers answer ERROR and messages are held off
    u_scoreboard.main_error_expected = 1;
    expect_error(0, REG_CONFIG + 18'(4 * 12), 3'b010);
    expect_error(1, REG_CONFIG + 18'(4 * 12), 3'b010);
    expect_error(0, REG_BIST_RESULT, 3'b010);
    expect_error(0, REG_REJECT_COUNT, 3'b010);
    u_scoreboard.main_error_expected = 0;
    accepted  = u_source.accepted;
    ready_low = u_scoreboard.ready_low_offered;
    for (int k = 0; k < 14; k++)
      send_message(k);
    fabric_cycles(200);
    read_status(data);
    $display("bist: %0d of 14 messages taken while the run was active", u_source.accepted - accepted);
    if (!data[1])
      report("BIST ended before the held-off check");
    else begin
      if (u_source.accepted - accepted > 10)
        report($sformatf("%0d messages accepted during BIST", u_source.accepted - accepted));
      if (u_scoreboard.ready_low_offered == ready_low)
        report("msg_ready stayed high during BIST");
    end

    while (data[1] || !data[2] || !data[0]) begin
      fabric_cycles(500);
      read_status(data);
      if (u_scoreboard.cycle - start > 300000) begin
        report("BIST run did not end");
        finish_run();
      end
    end
    $display("FIGURE bist_cycles %0d", u_scoreboard.cycle - start);
    if (data[3] != (faulty_macros != 0))
      report($sformatf("STATUS bist_fail reads %0d, expected %0d", data[3], faulty_macros != 0));
    if (!test_bist_done)
      report("test_bist_done low after the run");
    u_scoreboard.bist_end();
    quiet_clusters(0);
    u_scoreboard.main_error_allowed = 0;
    u_scoreboard.status_check_off   = 0;
    main_cycles(300);

    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      logic [31:0] expected;
      expected = {5'd0, 11'(first_fail[macro]), 14'd0, faulty_macros[macro], 1'b1};
      read_register(REG_BIST_RESULT + 18'(4 * macro), data);
      if (data != expected)
        report($sformatf("BIST_RESULT[%0d] reads %08h, expected %08h", macro, data, expected));
      select_macro(macro, 1, faulty_macros[macro], first_fail[macro]);
    end
    off_edge();
    test_bist_select = '0;
  endtask

  // A merged pair of SETs in two groups of one block writes the mirror entry
  // of the first group alone. Two disabled edge lines on either side of a
  // group boundary rise together behind four disabled lines of other cores,
  // which fill the slice's update queue so that the two SETs merge. No
  // PRIORITY has written their mirror entries since BIST. CLEARs of an ID in
  // each group then rebuild both groups from u_mirror, and the pair must stay
  // pending at priority 127, as the sweep after BIST wrote it. Each slice
  // takes lines of its own, since a retarget would move their pending bits.
  task automatic merged_pair_after_bist(input int slice);
    int base;
    int core;
    int mark;
    base = 64 * slice;
    core = 16 * slice + 2;
    program_blocker(core);
    for (int k = 0; k < 4; k++)
      program_config(base + 24 + k, 60, 0, 0, 0, 16 * slice + 8 + k);
    program_config(base + 31, 60, 0, 0, 0, core);
    program_config(base + 32, 60, 0, 0, 0, core);
    program_config(base + 8, 50, 0, 1, 0, core);
    program_config(base + 40, 50, 0, 1, 0, core);
    make_busy(core);
    main_cycles(60);
    set_pending(base + 8);
    set_pending(base + 40);
    main_cycles(60);

    mark = u_scoreboard.cycle;
    off_edge();
    for (int line = base + 24; line <= base + 32; line++)
      if (line < base + 28 || line > base + 30)
        u_wired.set_line(line, 1);
    main_cycles(20);
    off_edge();
    for (int line = base + 24; line <= base + 32; line++)
      u_wired.set_line(line, 0);
    main_cycles(60);
    clear_pending(base + 8);
    clear_pending(base + 40);
    main_cycles(100);
    for (int id = base + 31; id <= base + 32; id++) begin
      if (u_scoreboard.activations_of(id, mark) != 0)
        report($sformatf("disabled shared %0d delivered at slice %0d after BIST", id, slice));
      expect_pending(core, id, 1);
    end
    hold_end(core, 0);
  endtask

  task automatic run_bist();
    logic [31:0] data;
    int          mark;
    int          delivered;
    watchdog_cycles = 400000;
    start_up();
    program_reset_set();
    fork
      message_thread(4, 0);
    join_none
    main_cycles(300);
    stop_threads();
    drain(4000);

    write_register(REG_REJECT_COUNT, 0);
    bist_run(0);
    read_register(REG_REJECT_COUNT, data);
    read_register(REG_CONFIG + 18'(4 * 300), data);
    if (data != 32'h7F)
      report($sformatf("CONFIG[300] reads %08h after BIST, expected the swept entry", data));

    // a disabled interrupt set after BIST stays pending
    mark = u_scoreboard.cycle;
    set_pending(300);
    main_cycles(300);
    if (u_scoreboard.activations_of(300, mark) != 0)
      report("disabled shared 300 delivered after BIST");
    expect_pending(0, 300, 1);

    // A disabled interrupt beside a delivered one in its group, at every
    // slice. The CLEAR that follows rebuilds the group from u_mirror, which
    // the sweep after BIST must have set to priority 127.
    mark = u_scoreboard.cycle;
    for (int slice = 0; slice < 4; slice++) begin
      program_config(1600 + 4 * slice, 40, 0, 0, 0, 16 * slice + 1);
      program_config(1601 + 4 * slice, 50, 0, 1, 0, 16 * slice + 1);
      set_pending(1600 + 4 * slice);
      set_pending(1601 + 4 * slice);
      main_cycles(60);
      clear_pending(1601 + 4 * slice);
    end
    main_cycles(300);
    for (int slice = 0; slice < 4; slice++) begin
      if (u_scoreboard.activations_of(1600 + 4 * slice, mark) != 0)
        report($sformatf("disabled shared %0d delivered at slice %0d after BIST", 1600 + 4 * slice, slice));
      if (u_scoreboard.activations_of(1601 + 4 * slice, mark) != 1)
        report($sformatf("shared %0d not delivered at slice %0d after BIST", 1601 + 4 * slice, slice));
      clear_pending(1600 + 4 * slice);
    end

    // Again behind a busy core, so that 1602 + 4s pends and its TAKE rebuilds
    // the group from u_mirror
    for (int slice = 0; slice < 4; slice++) begin
      program_blocker(16 * slice + 1);
      program_config(1602 + 4 * slice, 50, 0, 1, 0, 16 * slice + 1);
      make_busy(16 * slice + 1);
      set_pending(1600 + 4 * slice);
    end
    main_cycles(60);
    for (int slice = 0; slice < 4; slice++)
      set_pending(1602 + 4 * slice);
    main_cycles(100);
    mark = u_scoreboard.cycle;
    for (int slice = 0; slice < 4; slice++)
      hold_end(16 * slice + 1, 0);
    main_cycles(300);
    for (int slice = 0; slice < 4; slice++) begin
      if (u_scoreboard.activations_of(1600 + 4 * slice, mark) != 0)
        report($sformatf("disabled shared %0d delivered after a TAKE at slice %0d", 1600 + 4 * slice, slice));
      if (u_scoreboard.activations_of(1602 + 4 * slice, mark) != 1)
        report($sformatf("shared %0d not delivered by a TAKE at slice %0d", 1602 + 4 * slice, slice));
      clear_pending(1600 + 4 * slice);
    end

    for (int slice = 0; slice < 4; slice++)
      merged_pair_after_bist(slice);

    // normal traffic after reprogramming
    program_reset_set();
    write_register(REG_REJECT_COUNT, 0);
    delivered = u_scoreboard.activations;
    fork
      message_thread(4, 0);
      private_thread();
    join_none
    main_cycles(1000);
    stop_threads();
    drain(4000);
    if (u_scoreboard.activations - delivered < 20)
      report($sformatf("only %0d interrupts delivered after BIST", u_scoreboard.activations - delivered));

  endtask

  // ==========================================================================
  // Run: sustained message rate
  // ==========================================================================
  localparam int SUSTAIN_WARM   = 1000;
  localparam int SUSTAIN_LENGTH = 8000;
  localparam int SUSTAIN_FLOOR  = 195;

  int sustain_fabric  = 0;
  int sustain_refused = 0;
  int sustain_ends    = 0;
  int sustain_next    = 0;

  always @(posedge fabric_clk)
    if (fabric_rst_n) begin
      sustain_fabric = sustain_fabric + 1;
      if (msg_valid && !msg_ready)
        sustain_refused = sustain_refused + 1;
    end

  always @(posedge main_clk)
    if (main_rst_n)
      for (int slice = 0; slice < 4; slice++)
        if (rx_valid[slice] && rx_data[slice][63:60] == FLIT_END && !rx_data[slice][55])
          sustain_ends = sustain_ends + 1;

  // Messages through the translation entries in turn, one offer every gap + 1
  // fabric cycles. A refused offer is held, so the offered rate is the
  // source's own, and each rate is per 1,000 main cycles of the window that
  // follows the warm-up.
  task automatic sustain_rate(input int gap, output int offered, output int accepted, output int completed,
                              output int refused);
    int start;
    int mark;
    int fabric;
    int refusals;
    int taken;
    int ends;
    int length;
    u_source.gap_min = gap;
    u_source.gap_max = gap;
    start = u_scoreboard.cycle;
    mark  = -1;
    while (u_scoreboard.cycle - start < SUSTAIN_WARM + SUSTAIN_LENGTH) begin
      if (mark < 0 && u_scoreboard.cycle - start >= SUSTAIN_WARM) begin
        mark     = u_scoreboard.cycle;
        fabric   = sustain_fabric;
        refusals = sustain_refused;
        taken    = u_source.accepted;
        ends     = sustain_ends;
      end
      while (u_source.waiting() < 4) begin
        send_message(sustain_next);
        sustain_next = (sustain_next + 1) % TRANSLATION_ENTRIES;
      end
      fabric_cycles(1);
    end
    length    = u_scoreboard.cycle - mark;
    offered   = (sustain_fabric - fabric) * 1000 / (length * (gap + 1));
    refused   = sustain_refused - refusals;
    accepted  = (u_source.accepted - taken) * 1000 / length;
    completed = (sustain_ends - ends) * 1000 / length;
    drain(20000);
    u_source.gap_min = 0;
    u_source.gap_max = 0;
  endtask

  // Every translation entry leads to an enabled ID of its own, eight at each
  // core. Each core acknowledges 4 cycles after an ACTIVATE and ends 16 later.
  task automatic run_sustain();
    int gaps [2] = '{0, 1};
    watchdog_cycles = 160000;
    start_up();
    u_scoreboard.latency_message = 480;
    u_scoreboard.active_margin   = 400;
    for (int core = 0; core < 64; core++)
      set_end_delay(core, 16);
    for (int index = 0; index < TRANSLATION_ENTRIES; index++) begin
      program_config(1024 + index, 1 + (index * 37) % 120, index % 2, 1, 0, index % 64);
      program_translation(index, 1024 + index);
    end

    foreach (gaps[k]) begin
      int offered;
      int accepted;
      int completed;
      int refused;
      sustain_rate(gaps[k], offered, accepted, completed, refused);
      $display("sustain: offered %0d, accepted %0d, completed %0d per 1000 cycles, %0d offers refused",
               offered, accepted, completed, refused);
      if (k == 0) begin
        $display("FIGURE sustained_offered_per_kcycle %0d", offered);
        $display("FIGURE sustained_completed_per_kcycle %0d", completed);
      end
      if (completed < SUSTAIN_FLOOR)
        report($sformatf("%0d interrupts completed per 1000 cycles with %0d offered, %0d required", completed,
                         offered, SUSTAIN_FLOOR));
      if (refused == 0)
        report($sformatf("msg_ready never fell with %0d messages offered per 1000 cycles", offered));
    end
  endtask

  // ==========================================================================
  // Run: BIST against the initialization sweep
  // ==========================================================================
  int   bist_done_rise = -NEVER;
  logic bist_done_seen = 1'b0;

  always @(posedge main_clk) begin
    if (test_bist_done === 1'b1 && bist_done_seen !== 1'b1)
      bist_done_rise = u_scoreboard.cycle;
    bist_done_seen = test_bist_done;
  end

  // Level line 77 stays high through a run from BIST_CONTROL. Its second
  // activation is held open at core 41, which the run discards. The sweep
  // after the run sends the line as a rise against the swept entry, so it
  // pends at core 0 until the CONFIG write moves it back to core 41.
  task automatic line_through_bist();
    int      line;
    int      core;
    int      mark;
    record_t record;
    line = 77;
    core = 41;
    set_end_delay(core, 120);
    program_config(line, 30, 0, 1, 1, core);
    mark = u_scoreboard.cycle;
    off_edge();
    u_wired.set_line(line, 1);
    while (u_scoreboard.activations_of(line, mark) < 2 && u_scoreboard.cycle - mark < 3000)
      main_cycles(8);
    if (u_scoreboard.activations_of(line, mark) < 2)
      report($sformatf("level line %0d held high was not served again before BIST", line));
    hold_end(core, 1);
    main_cycles(200);

    bist_run(0);
    u_scoreboard.lines_restart();
    hold_end(core, 0);
    main_cycles(200);
    expect_pending(0, line, 1);

    mark = u_scoreboard.cycle;
    program_config(line, 30, 0, 1, 1, core);
    wait_activation(line, mark, 1000);
    record = u_scoreboard.last_activation(line);
    if (record.cycle >= mark && record.core != core)
      report($sformatf("level line %0d delivered at core %0d after BIST, expected core %0d", line, record.core,
                       core));
    while (u_scoreboard.activations_of(line, mark) < 2 && u_scoreboard.cycle - mark < 3000)
      main_cycles(8);
    if (u_scoreboard.activations_of(line, mark) < 2)
      report($sformatf("level line %0d held high was not served again after BIST", line));
    expect_pending(0, line, 0);
    off_edge();
    u_wired.set_line(line, 0);
    set_end_delay(core, 16);
    drain(4000);
  endtask

  // A start on the test port during the sweep after a main reset. Software
  // then reads STATUS back to back until bist_done and init_done, as the
  // integration notes say, and reads every result at once.
  task automatic bist_in_reset_sweep();
    logic [31:0] data;
    logic [31:0] last;
    int          status;
    int          running_from;
    int          errors_seen;
    int          reads;
    int          start;
    int          mark;
    u_scoreboard.main_error_allowed = 1;
    u_scoreboard.status_check_off   = 1;
    quiet_clusters(1);
    off_edge();
    pulse_reset(1, 0, 20.0);
    main_cycles(400);
    off_edge();
    test_bist_start = 1'b0;
    main_cycles(1);
    off_edge();
    test_bist_start = 1'b1;
    u_scoreboard.bist_begin();

    start        = u_scoreboard.cycle;
    running_from = -NEVER;
    reads        = 0;
    last         = '0;
    forever begin
      bus(0, REG_STATUS, 0, data, status);
      reads = reads + 1;
      if (status == RESPONSE_OKAY) begin
        last = data;
        if (data[1] && running_from < 0)
          running_from = u_scoreboard.cycle;
        if (data[1] && data[0] && running_from >= 0 && u_scoreboard.cycle - running_from > 64) begin
          report($sformatf("STATUS reads %08h during the BIST run, expected init_done 0", data));
          running_from = NEVER;
        end
        if (data[2] && data[0])
          break;
      end
      if (u_scoreboard.cycle - start > 60000) begin
        report($sformatf("STATUS never showed bist_done and init_done, last %08h", last));
        finish_run();
      end
    end
    $display("bist_sweep: %0d STATUS reads, last %08h, %0d cycles after test_bist_done rose", reads, last,
             u_scoreboard.cycle - bist_done_rise);
    if (running_from == -NEVER)
      report("STATUS never showed bist_running after a start in the reset sweep");
    if (u_scoreboard.cycle - bist_done_rise < 2000)
      report($sformatf("STATUS read %08h %0d cycles after test_bist_done rose, before the sweep after the run ended",
                       last, u_scoreboard.cycle - bist_done_rise));

    errors_seen = 0;
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      bus(0, REG_BIST_RESULT + 18'(4 * macro), 0, data, status);
      if (status != RESPONSE_OKAY) begin
        if (errors_seen == 0)
          report($sformatf("BIST_RESULT[%0d] answered ERROR after STATUS read %08h", macro, last));
        errors_seen = errors_seen + 1;
      end
      else if (data != 32'h1)
        report($sformatf("BIST_RESULT[%0d] reads %08h, expected 00000001", macro, data));
    end
    if (errors_seen > 1)
      report($sformatf("%0d of %0d BIST_RESULT reads answered ERROR", errors_seen, BIST_MACROS));

    // the rest of the sweep, where STATUS ended the poll too early
    mark = u_scoreboard.cycle;
    do begin
      fabric_cycles(64);
      bus(0, REG_BIST_RESULT, 0, data, status);
    end while (status != RESPONSE_OKAY && u_scoreboard.cycle - mark < 8000);
    read_status(data);
    if (data != 32'h5)
      report($sformatf("STATUS reads %08h after the run, expected 00000005", data));
    off_edge();
    test_bist_start = 1'b0;
    u_scoreboard.bist_end();
    quiet_clusters(0);
    u_scoreboard.main_error_allowed = 0;
    u_scoreboard.status_check_off   = 0;

    // traffic again
    program_config(900, 44, 1, 1, 0, 12);
    mark = u_scoreboard.cycle;
    set_pending(900);
    wait_activation(900, mark, 600);
    drain(4000);
  endtask

  task automatic run_bist_sweep();
    watchdog_cycles = 160000;
    start_up();
    line_through_bist();
    bist_in_reset_sweep();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    case (test_name)
      "workload":    run_workload();
      "storm":       run_storm();
      "retarget":    run_retarget();
      "config_race": run_config_race();
      "wired":       run_wired();
      "reset_alone": run_reset_alone();
      "reset_sweep": run_reset_sweep();
      "bist":        run_bist();
      "faults":      run_faults();
      "cores":       run_cores();
      "sustain":     run_sustain();
      "bist_sweep":  run_bist_sweep();
      default:       report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
