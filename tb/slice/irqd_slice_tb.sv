// ============================================================================
// irqd_slice_tb.sv : self-checking testbench of the redistributor slice
// ============================================================================

module irqd_slice_tb;
  import irqd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH        = irqd_slice_pkg::DELIVERY_DEPTH;
  localparam int RESET_CYCLES = 17;
  localparam int SETTLE       = 40;
  localparam int STEP_WORDS   = 4;
  localparam int SCRIPT_STEPS = 2048;
  localparam int MARCH_FIELDS = 7;
  localparam int MARCH_ROWS   = 72;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        main_clk;
  logic        main_rst_n;
  logic        update_valid;
  logic [2:0]  update_op;
  logic [3:0]  update_core;
  logic [10:0] update_id;
  logic [15:0] update_data;
  logic        update_credit;
  logic        notify_valid;
  logic [1:0]  notify_op;
  logic [31:0] notify_data;
  logic        notify_credit;
  logic        bist_valid;
  logic [2:0]  bist_op;
  logic [1:0]  bist_select;
  logic        bist_background;
  logic        bist_fail;
  logic        bist_last;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_enable;
  logic        test_mode;
  logic        cluster_tx_valid;
  logic [63:0] cluster_tx_data;
  logic        cluster_tx_credit;
  logic        cluster_rx_valid;
  logic [63:0] cluster_rx_data;
  logic        cluster_rx_credit;

  longint cycle;

  irqd_slice dut (
    .main_clk          (main_clk),
    .main_rst_n        (main_rst_n),
    .update_valid      (update_valid),
    .update_op         (update_op),
    .update_core       (update_core),
    .update_id         (update_id),
    .update_data       (update_data),
    .update_credit     (update_credit),
    .notify_valid      (notify_valid),
    .notify_op         (notify_op),
    .notify_data       (notify_data),
    .notify_credit     (notify_credit),
    .bist_valid        (bist_valid),
    .bist_op           (bist_op),
    .bist_select       (bist_select),
    .bist_background   (bist_background),
    .bist_fail         (bist_fail),
    .bist_last         (bist_last),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .cluster_tx_valid  (cluster_tx_valid),
    .cluster_tx_data   (cluster_tx_data),
    .cluster_tx_credit (cluster_tx_credit),
    .cluster_rx_valid  (cluster_rx_valid),
    .cluster_rx_data   (cluster_rx_data),
    .cluster_rx_credit (cluster_rx_credit)
  );

  irqd_slice_cluster u_cluster (
    .main_clk          (main_clk),
    .main_rst_n        (main_rst_n),
    .cycle             (cycle),
    .cluster_tx_valid  (cluster_tx_valid),
    .cluster_tx_data   (cluster_tx_data),
    .cluster_tx_credit (cluster_tx_credit),
    .cluster_rx_valid  (cluster_rx_valid),
    .cluster_rx_data   (cluster_rx_data),
    .cluster_rx_credit (cluster_rx_credit)
  );

  irqd_slice_scoreboard u_scoreboard (
    .main_clk          (main_clk),
    .main_rst_n        (main_rst_n),
    .cycle             (cycle),
    .update_valid      (update_valid),
    .update_op         (update_op),
    .update_core       (update_core),
    .update_id         (update_id),
    .update_data       (update_data),
    .update_credit     (update_credit),
    .notify_valid      (notify_valid),
    .notify_op         (notify_op),
    .notify_data       (notify_data),
    .notify_credit     (notify_credit),
    .bist_valid        (bist_valid),
    .bist_op           (bist_op),
    .cluster_tx_valid  (cluster_tx_valid),
    .cluster_tx_data   (cluster_tx_data),
    .cluster_tx_credit (cluster_tx_credit),
    .cluster_rx_valid  (cluster_rx_valid),
    .cluster_rx_data   (cluster_rx_data),
    .cluster_rx_credit (cluster_rx_credit)
  );

  // --------------------------------------------------------------------------
  // Clock and cycle count
  // --------------------------------------------------------------------------
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    main_clk = 0;
    forever #(period_ns / 2.0) main_clk = ~main_clk;
  end

  initial cycle = 0;

  always @(posedge main_clk)
    cycle <= cycle + 1;

  assign scan_in = '0;
  assign scan_enable = 1'b0;
  assign test_mode = 1'b0;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned seed;
  int unsigned first_seed;

  function automatic int unsigned random_next();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // --------------------------------------------------------------------------
  // Top side: update driver, credits, mirror
  // --------------------------------------------------------------------------
  typedef struct {
    int op;
    int core;
    int number;
    int data;
  } offer_t;

  offer_t offers [$];
  int     update_credits;
  bit     hold_updates;
  longint first_update_credit;
  longint first_update_sent;
  longint count_from;
  longint count_to;
  int     counted_updates;
  int     counted_activations;

  longint notify_due [$];
  bit     withhold_notify;
  int     notify_delay;
  int     notify_gap;
  longint last_notify_credit;

  int mirror_priority [SHARED_IDS];
  int mirror_group    [SHARED_IDS];
  int target          [SHARED_IDS];

  initial begin
    update_credits = 0;
    hold_updates = 0;
    withhold_notify = 0;
    notify_delay = 1;
    notify_gap = 0;
    last_notify_credit = 0;
    count_from = -1;
    count_to = -1;
    counted_updates = 0;
    counted_activations = 0;
    first_update_credit = -1;
    first_update_sent = -1;
  end

  always @(posedge main_clk) begin
    if (!main_rst_n) begin
      update_credits = 0;
      notify_due.delete();
      first_update_credit = -1;
      first_update_sent = -1;
    end else begin
      if (update_credit) begin
        update_credits++;
        // four notify credits follow the first update credit after reset
        if (first_update_credit < 0) begin
          first_update_credit = cycle;
          for (int i = 0; i < NOTIFY_BUFFER_DEPTH; i++)
            notify_due.push_back(cycle + 1);
        end
      end
      if (update_valid) begin
        update_credits--;
        if (first_update_sent < 0)
          first_update_sent = cycle;
        if (cycle >= count_from && cycle < count_to)
          counted_updates++;
      end
      if (cluster_tx_valid && cycle >= count_from && cycle < count_to)
        counted_activations++;
      if (notify_valid)
        notify_due.push_back(cycle + notify_delay);
    end
  end

  // The top has one register read in flight, so a READ and a PRIVATE_READ
  // never wait for READ_DATA together.
  function automatic bit read_conflict(int op);
    if (op != UPDATE_READ && op != UPDATE_PRIVATE_READ)
      return 0;
    foreach (u_scoreboard.reads[i])
      if (u_scoreboard.reads[i].private_id != (op == UPDATE_PRIVATE_READ))
        return 1;
    return 0;
  endfunction

  always @(negedge main_clk) begin : drive_top
    offer_t item;
    update_valid = 0;
    update_op = '0;
    update_core = '0;
    update_id = '0;
    update_data = '0;
    notify_credit = 0;
    if (main_rst_n) begin
      if (!hold_updates && offers.size() > 0 && update_credits > 0 && !read_conflict(offers[0].op)) begin
        item = offers.pop_front();
        update_valid = 1;
        update_op = item.op[2:0];
        update_core = item.core[3:0];
        update_id = item.number[10:0];
        update_data = item.data[15:0];
      end
      if (!withhold_notify && notify_due.size() > 0 && notify_due[0] <= cycle
          && cycle - last_notify_credit > notify_gap) begin
        void'(notify_due.pop_front());
        notify_credit = 1;
        last_notify_credit = cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  function automatic void push_update(int op, int core, int number, int data);
    offers.push_back('{op, core, number, data});
  endfunction

  function automatic void program_priority(int core, int number, int level, int group, bit recompute = 1);
    mirror_priority[number] = level;
    mirror_group[number] = group;
    push_update(UPDATE_PRIORITY, core, number, level | group << 7 | int'(recompute) << 9);
  endfunction

  function automatic void set_pending(int core, int number);
    push_update(UPDATE_SET, core, number, mirror_priority[number] | mirror_group[number] << 7);
  endfunction

  function automatic void clear_pending(int core, int number, bit report = 0);
    push_update(UPDATE_CLEAR, core, number, int'(report) << 8);
  endfunction

  function automatic void read_group(int core, int number);
    push_update(UPDATE_READ, core, number, 0);
  endfunction

  function automatic void private_write(int core, int number, int level, int group, bit enable);
    push_update(UPDATE_PRIVATE_WRITE, core, number, level | group << 7 | int'(enable) << 8);
  endfunction

  function automatic void private_read(int core, int number);
    push_update(UPDATE_PRIVATE_READ, core, number, 0);
  endfunction

  function automatic void receive(int kind, int core, bit private_id, int number, int level);
    u_cluster.send(u_cluster.flit_of(kind, core, private_id, number, level));
  endfunction

  function automatic void acknowledge(int core, bit private_id, int number, int level);
    receive(CLUSTER_ACKNOWLEDGE, core, private_id, number, level);
  endfunction

  function automatic void finish_interrupt(int core, bit private_id, int number, int level);
    receive(CLUSTER_END, core, private_id, number, level);
  endfunction

  // A private END moves the running priority and sends no notification.
  function automatic void block(int core);
    finish_interrupt(core, 1, 31, 0);
  endfunction

  function automatic void unblock(int core);
    finish_interrupt(core, 1, 31, PRIORITY_IDLE);
  endfunction

  // Acknowledges every open activation of a core at idle priority, then
  // ends each one.
  task automatic release_queue(int core);
    int numbers [$];
    bit privates [$];
    for (int round = 0; round < 4 * DEPTH && u_scoreboard.open_activations(core) > 0; round++) begin
      foreach (u_scoreboard.queue[core][i])
        if (u_scoreboard.queue[core][i].acknowledged < 0) begin
          acknowledge(core, u_scoreboard.queue[core][i].private_id, u_scoreboard.queue[core][i].number,
                      PRIORITY_IDLE);
          numbers.push_back(u_scoreboard.queue[core][i].number);
          privates.push_back(u_scoreboard.queue[core][i].private_id);
        end
      settle(24);
    end
    foreach (numbers[i])
      finish_interrupt(core, privates[i], numbers[i], PRIORITY_IDLE);
    settle(24);
  endtask

  function automatic void mirror_reset();
    for (int number = 0; number < SHARED_IDS; number++) begin
      mirror_priority[number] = PRIORITY_IDLE;
      mirror_group[number] = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Waiting and reporting
  // --------------------------------------------------------------------------
  string test_name;
  int    test_errors;

  task automatic tick(int count);
    repeat (count) @(negedge main_clk);
  endtask

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    test_errors++;
  endtask

  task automatic wait_sent();
    int waited = 0;
    while (offers.size() > 0 || !u_cluster.idle()) begin
      tick(1);
      waited++;
      if (waited > 20000) begin
        fail("requests not taken within 20000 cycles");
        return;
      end
    end
  endtask

  // Waits until the slice holds no request and nothing has moved for a while.
  task automatic wait_idle(int quiet = SETTLE, int limit = 20000);
    longint start = cycle;
    wait_sent();
    forever begin
      longint last = u_scoreboard.last_activate;
      if (u_scoreboard.last_notify > last)
        last = u_scoreboard.last_notify;
      if (u_scoreboard.last_update > last)
        last = u_scoreboard.last_update;
      if (u_scoreboard.last_receive > last)
        last = u_scoreboard.last_receive;
      if (offers.size() == 0 && u_cluster.idle() && u_scoreboard.idle() && cycle - last >= quiet)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("slice not idle after %0d cycles", limit));
        return;
      end
      tick(1);
    end
  endtask

  task automatic settle(int count = SETTLE);
    wait_sent();
    tick(count);
  endtask

  task automatic wait_ready(int limit = 4000);
    longint start = cycle;
    while (update_credits < UPDATE_QUEUE_DEPTH || u_cluster.rx_credits < CLUSTER_RX_DEPTH) begin
      tick(1);
      if (cycle - start > limit) begin
        fail($sformatf("credits not returned after the sweep: %0d update, %0d receive", update_credits, u_cluster.rx_credits));
        return;
      end
    end
  endtask

  // Reset with the top and the cluster, then the sweep.
  task automatic reset_slice(int length = RESET_CYCLES, bit wait_for_sweep = 1);
    @(negedge main_clk);
    main_rst_n = 0;
    offers.delete();
    hold_updates = 0;
    mirror_reset();
    tick(length);
    main_rst_n = 1;
    if (wait_for_sweep)
      wait_ready();
  endtask

  task automatic require(bit condition, string text);
    if (!condition)
      fail(text);
  endtask

  // --------------------------------------------------------------------------
  // Interrupt tables
  // --------------------------------------------------------------------------
  function automatic void random_targets();
    for (int number = 0; number < SHARED_IDS; number++)
      target[number] = random_below(SLICE_CORES);
  endfunction

  task automatic program_all(int low, int high);
    for (int number = 0; number < SHARED_IDS; number++)
      program_priority(target[number], number, low + random_below(high - low + 1), random_below(2));
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Throughput workload
  // --------------------------------------------------------------------------
  function automatic void workload_update();
    int number = random_below(SHARED_IDS);
    int choice = random_below(64);
    if (choice == 0)
      program_priority(target[number], number, random_below(128), random_below(2));
    else if (choice <= 8)
      clear_pending(target[number], number);
    else
      set_pending(target[number], number);
  endfunction

  // The workload leaves running priorities as its END order made them.
  task automatic uncontended_samples(int count);
    for (int core = 0; core < SLICE_CORES; core++)
      unblock(core);
    for (int i = 0; i < count; i++) begin
      int number;
      int tries = 0;
      wait_idle(24);
      do begin
        number = random_below(SHARED_IDS);
        tries++;
      end while ((mirror_priority[number] == PRIORITY_IDLE
                  || u_scoreboard.possibly_pending(target[number], 0, number)) && tries < 1000);
      set_pending(target[number], number);
      settle(24);
    end
    wait_idle();
  endtask

  task automatic read_every_group();
    for (int core = 0; core < SLICE_CORES; core++)
      for (int group = 0; group < 64; group++)
        read_group(core, group * 32);
    wait_idle();
  endtask

  task automatic test_workload();
    longint begin_cycle;
    reset_slice();
    random_targets();
    program_all(0, 127);
    u_cluster.auto_reply = 1;

    begin_cycle = cycle;
    count_from = begin_cycle + 4000;
    count_to = begin_cycle + 20000;
    while (cycle < count_to) begin
      if ((cycle - begin_cycle) % 2 == 0)
        workload_update();
      tick(1);
    end
    wait_idle(SETTLE, 40000);
    uncontended_samples(48);
    read_every_group();

    $display("FIGURE updates_per_kcycle %0d", counted_updates / 16);
    $display("FIGURE activate_latency_cycles %0d", u_scoreboard.latency_max);
    $display("workload: %0d updates and %0d activations counted, %0d latency samples, %0d reads checked",
             counted_updates, counted_activations, u_scoreboard.latency_samples, u_scoreboard.reads_checked);
    require(counted_activations > 400, "workload delivered too few interrupts");
    require(u_scoreboard.latency_samples >= 32, "too few uncontended latency samples");
    require(u_scoreboard.reads_checked >= 1024, "final reads not all checked");
  endtask

  // --------------------------------------------------------------------------
  // Saturated update port
  // --------------------------------------------------------------------------
  task automatic test_saturate();
    int good [SLICE_CORES][$];
    int poor [SLICE_CORES][$];
    int busy_samples = 0;
    int all_busy = 0;
    longint begin_cycle;

    reset_slice();
    random_targets();
    for (int number = 0; number < SHARED_IDS; number++) begin
      if (number % 4 == 0) begin
        program_priority(target[number], number, random_below(48), random_below(2));
        good[target[number]].push_back(number);
      end else begin
        program_priority(target[number], number, 48 + random_below(79), random_below(2));
        poor[target[number]].push_back(number);
      end
    end
    wait_idle();

    // backlog at every core while blocked
    for (int core = 0; core < SLICE_CORES; core++)
      block(core);
    settle(16);
    for (int core = 0; core < SLICE_CORES; core++)
      for (int i = 0; i < 16 && i < good[core].size(); i++)
        set_pending(core, good[core][i]);
    settle();
    u_cluster.auto_reply = 1;
    for (int core = 0; core < SLICE_CORES; core++)
      unblock(core);

    // SETs that lose, to the cores with the smallest backlog first
    begin_cycle = cycle;
    count_from = begin_cycle + 2000;
    count_to = begin_cycle + 8000;
    while (cycle < count_to) begin
      while (offers.size() < 4) begin
        int core = random_below(SLICE_CORES);
        int number;
        for (int step = 0; step < SLICE_CORES; step++) begin
          int other = (core + step) % SLICE_CORES;
          if (u_scoreboard.pending_count(other) < 12) begin
            core = other;
            break;
          end
        end
        number = poor[core][random_below(poor[core].size())];
        set_pending(core, number);
      end
      if (cycle % 64 == 0 && cycle >= count_from) begin
        int busy = 0;
        for (int core = 0; core < SLICE_CORES; core++)
          if (u_scoreboard.pending_count(core) > 0)
            busy++;
        busy_samples++;
        if (busy == SLICE_CORES)
          all_busy++;
      end
      tick(1);
    end
    wait_idle(SETTLE, 40000);

    $display("FIGURE saturated_updates_per_kcycle %0d", counted_updates / 6);
    $display("FIGURE saturated_activates_per_kcycle %0d", counted_activations / 6);
    $display("saturate: every core busy in %0d of %0d samples", all_busy, busy_samples);
    require(counted_activations > 500, "saturated run delivered too few interrupts");
    require(all_busy * 10 >= busy_samples * 9, "cores not kept busy");
  endtask

  // --------------------------------------------------------------------------
  // Every core backlogged
  // --------------------------------------------------------------------------
  // IDs 0 to 191 are pending at priority 20 at every core, and a new SET at
  // priority 100 is offered every second cycle, each to another pending word
  // (core, block) among IDs 1024 to 2047, so no two of them merge. The
  // cluster ends each interrupt 30 cycles after its ACTIVATE.
  task automatic test_backlog();
    int busy_samples = 0;
    int all_busy = 0;
    int offered = 0;
    int rate;
    longint begin_cycle;

    reset_slice();
    for (int number = 0; number < 192; number++)
      program_priority(target[number], number, 20, number & 1);
    for (int number = 1024; number < SHARED_IDS; number++)
      program_priority(target[number], number, 100, number & 1);
    wait_idle();

    for (int core = 0; core < SLICE_CORES; core++)
      block(core);
    settle(16);
    for (int core = 0; core < SLICE_CORES; core++)
      for (int number = 0; number < 192; number++)
        set_pending(core, number);
    wait_idle();

    u_cluster.auto_reply = 1;
    u_cluster.acknowledge_delay = 4;
    u_cluster.end_delay = 26;
    for (int core = 0; core < SLICE_CORES; core++)
      unblock(core);

    begin_cycle = cycle;
    count_from = begin_cycle + 1000;
    count_to = begin_cycle + 7000;
    while (cycle < count_to) begin
      if ((cycle - begin_cycle) % 2 == 0) begin
        int core = offered % SLICE_CORES;
        int block_index = 8 + (offered / SLICE_CORES) % 8;
        set_pending(core, block_index * 128 + (offered / 128) % 128);
        offered++;
      end
      if (cycle % 64 == 0 && cycle >= count_from) begin
        int busy = 0;
        for (int core = 0; core < SLICE_CORES; core++)
          if (u_scoreboard.pending_count(core) > 0)
            busy++;
        busy_samples++;
        if (busy == SLICE_CORES)
          all_busy++;
      end
      tick(1);
    end
    u_cluster.end_delay = 2;
    wait_idle(SETTLE, 60000);
    u_cluster.end_delay = 16;

    rate = counted_updates / 6;
    $display("FIGURE backlogged_updates_per_kcycle %0d", rate);
    $display("FIGURE backlogged_activates_per_kcycle %0d", counted_activations / 6);
    $display("backlog: %0d offered, %0d accepted in the window, every core busy in %0d of %0d samples",
             offered, counted_updates, all_busy, busy_samples);
    require(all_busy == busy_samples && busy_samples >= 90, "cores not kept backlogged");
    require(rate >= 500, $sformatf("%0d updates per 1000 cycles with every core backlogged, 500 required", rate));
  endtask

  // --------------------------------------------------------------------------
  // Settled scenarios from the model
  // --------------------------------------------------------------------------
  logic [31:0] script [STEP_WORDS * SCRIPT_STEPS];

  task automatic test_directed();
    logic [63:0] expected_flits [$];
    logic [31:0] expected_op [$];
    logic [31:0] expected_data [$];
    logic [31:0] expected_mask [$];
    int scenario = 0;
    int checks = 0;

    $readmemh("tests/cases/slice/directed.hex", script);
    reset_slice();
    u_scoreboard.collect = 1;
    u_scoreboard.seen_activations.delete();
    u_scoreboard.seen_notes.delete();

    for (int step = 0; step < SCRIPT_STEPS; step++) begin
      logic [31:0] kind = script[STEP_WORDS * step];
      logic [31:0] first = script[STEP_WORDS * step + 1];
      logic [31:0] second = script[STEP_WORDS * step + 2];
      logic [31:0] third = script[STEP_WORDS * step + 3];
      if (kind == 7)
        break;
      case (kind)
        1: push_update(first[2:0], first[7:4], first[18:8], second);
        2: u_cluster.send({first, second});
        3: settle(first);
        4: expected_flits.push_back({first, second});
        5: begin
          expected_op.push_back(first);
          expected_data.push_back(second);
          expected_mask.push_back(third);
        end
        6: begin
          checks++;
          foreach (u_scoreboard.seen_activations[i]) begin
            int found = -1;
            foreach (expected_flits[j])
              if (found < 0 && expected_flits[j] == u_scoreboard.seen_activations[i])
                found = j;
            if (found < 0)
              fail($sformatf("scenario %0d step %0d: ACTIVATE %h not expected", scenario, step,
                             u_scoreboard.seen_activations[i]));
            else
              expected_flits.delete(found);
          end
          foreach (expected_flits[j])
            fail($sformatf("scenario %0d step %0d: ACTIVATE %h missing", scenario, step, expected_flits[j]));
          foreach (u_scoreboard.seen_notes[i]) begin
            int found = -1;
            foreach (expected_op[j])
              if (found < 0 && expected_op[j] == u_scoreboard.seen_notes[i].op
                  && ((expected_data[j] ^ u_scoreboard.seen_notes[i].data) & expected_mask[j]) == 0)
                found = j;
            if (found < 0)
              fail($sformatf("scenario %0d step %0d: notification %0d %h not expected", scenario, step,
                             u_scoreboard.seen_notes[i].op, u_scoreboard.seen_notes[i].data));
            else begin
              expected_op.delete(found);
              expected_data.delete(found);
              expected_mask.delete(found);
            end
          end
          foreach (expected_op[j])
            fail($sformatf("scenario %0d step %0d: notification %0d %h missing", scenario, step,
                           expected_op[j], expected_data[j]));
          expected_flits.delete();
          expected_op.delete();
          expected_data.delete();
          expected_mask.delete();
          u_scoreboard.seen_activations.delete();
          u_scoreboard.seen_notes.delete();
        end
        8: begin
          scenario = first;
          $display("scenario %0d at cycle %0d", scenario, cycle);
        end
        default: fail($sformatf("script step %0d has kind %0d", step, kind));
      endcase
    end
    u_scoreboard.collect = 0;
    wait_idle();
    $display("directed: %0d scenarios, %0d checks, %0d activations", scenario, checks, u_scoreboard.activations);
    require(scenario >= 10 && checks >= 100, "script not played to its end");
  endtask

  // --------------------------------------------------------------------------
  // Back-to-back updates to one pending word
  // --------------------------------------------------------------------------
  function automatic void burst(int core, bit same_word, bit clear);
    for (int pair = 0; pair < 32; pair++) begin
      int block_base = (pair % 16) * 128 + (pair / 16) * 8;
      if (clear && same_word) begin
        clear_pending(core, block_base + 1);
        clear_pending(core, block_base + 2);
      end else if (clear) begin
        clear_pending(core, block_base + 3);
        clear_pending(core + 1, block_base + 4);
      end else if (same_word) begin
        set_pending(core, block_base + 1);
        set_pending(core, block_base + 2);
      end else begin
        set_pending(core, block_base + 3);
        set_pending(core + 1, block_base + 4);
      end
    end
  endfunction

  // Updates accepted per 1,000 cycles while 64 of them wait for credits
  task automatic burst_rate(int core, bit same_word, output int rate);
    longint first_cycle;
    burst(core, same_word, 0);
    first_cycle = cycle;
    wait_sent();
    rate = int'(64 * 1000 / (cycle - first_cycle));
    wait_idle();
  endtask

  task automatic test_merge();
    int merged_rate;
    int unmerged_rate;
    int activations;
    reset_slice();
    u_cluster.auto_reply = 1;

    // one group: pairs in one word, in port order
    block(3);
    program_priority(3, 5, 20, 0);
    program_priority(3, 6, 30, 1);
    program_priority(3, 7, 25, 0);
    program_priority(3, 8, 40, 0);
    program_priority(3, 40, 10, 1);
    program_priority(3, 41, 35, 0);
    program_priority(3, 70, 45, 0);
    program_priority(3, 71, 46, 0);
    settle();
    set_pending(3, 5);
    set_pending(3, 6);
    set_pending(3, 7);
    clear_pending(3, 7);
    clear_pending(3, 8);
    set_pending(3, 8);
    set_pending(3, 40);
    set_pending(3, 41);
    settle();
    read_group(3, 0);
    read_group(3, 32);
    settle();

    // two groups of one word: neither cleared ID may come back
    clear_pending(3, 5);
    clear_pending(3, 40);
    settle();
    read_group(3, 0);
    read_group(3, 32);
    set_pending(3, 70);
    set_pending(3, 71);
    clear_pending(3, 70, 1);
    read_group(3, 64);
    settle();
    activations = u_scoreboard.activations;
    unblock(3);
    wait_idle();
    require(u_scoreboard.activations - activations == 4, "core 3 backlog not delivered exactly");
    require(u_scoreboard.activations_of(3, 0, 40) == 0 && u_scoreboard.activations_of(3, 0, 5) == 0,
            "cleared interrupt delivered");

    // TAKE between a merged pair's slots (protocol models 4.1): IDs 1, 33
    // and 34 in one word, the TAKE of 34 against two merged CLEARs
    program_priority(10, 1, 30, 0);
    program_priority(10, 33, 20, 0);
    program_priority(10, 34, 5, 1);
    for (int offset = -4; offset <= 8; offset++) begin
      int previous = u_scoreboard.activations_of(10, 0, 34);
      block(10);
      settle(16);
      set_pending(10, 1);
      set_pending(10, 33);
      set_pending(10, 34);
      settle();
      if (offset < 0) begin
        clear_pending(10, 1);
        clear_pending(10, 33);
        tick(-offset);
        unblock(10);
      end else begin
        unblock(10);
        tick(offset);
        clear_pending(10, 1);
        clear_pending(10, 33);
      end
      wait_idle();
      require(u_scoreboard.activations_of(10, 0, 34) == previous + 1,
              $sformatf("ID 34 not delivered exactly once at offset %0d", offset));
    end
    read_group(10, 0);
    read_group(10, 32);
    wait_idle();

    // A merged pair in two groups of one block, SET and SET or CLEAR and
    // SET, where the SET ties on priority with the entry already in its
    // group, or beats it by one at a higher ID. The better one must become
    // the group's best, whichever of the pair comes first. Core c works in
    // group c, so every summary entry of a quarter is tried.
    for (int variant = 0; variant < 10; variant++) begin
      int resident [SLICE_CORES];
      int tied [SLICE_CORES];
      int other [SLICE_CORES];
      int previous [SLICE_CORES];
      bit clear = variant >= 4 && variant < 8;
      int resident_level = (variant >= 8) ? 51 : 50;
      for (int core = 0; core < SLICE_CORES; core++) begin
        resident[core] = 32 * core + 12;
        tied[core] = 32 * core + ((variant % 4 < 2 && variant < 8) ? 2 : 22);
        other[core] = 32 * (4 * (core / 4) + (core + 1) % 4) + 24 + variant;
        previous[core] = u_scoreboard.activations_of(core, 0, tied[core]);
        program_priority(core, resident[core], resident_level, 0);
        program_priority(core, tied[core], 50, 0);
        program_priority(core, other[core], 70, 1);
        block(core);
      end
      settle(16);
      for (int core = 0; core < SLICE_CORES; core++) begin
        set_pending(core, resident[core]);
        if (clear)
          set_pending(core, other[core]);
      end
      settle();
      for (int core = 0; core < SLICE_CORES; core++)
        if (variant % 2 == 0) begin
          push_update(clear ? UPDATE_CLEAR : UPDATE_SET, core, other[core], clear ? 0 : 70 | 1 << 7);
          set_pending(core, tied[core]);
        end else begin
          set_pending(core, tied[core]);
          push_update(clear ? UPDATE_CLEAR : UPDATE_SET, core, other[core], clear ? 0 : 70 | 1 << 7);
        end
      settle();
      for (int core = 0; core < SLICE_CORES; core++) begin
        read_group(core, resident[core]);
        unblock(core);
      end
      wait_idle();
      for (int core = 0; core < SLICE_CORES; core++)
        require(u_scoreboard.activations_of(core, 0, tied[core]) == previous[core] + 1
                && u_scoreboard.activations_of(core, 0, other[core]) == int'(!clear),
                $sformatf("core %0d: merged pair %0d and %0d not delivered as set", core, other[core],
                          tied[core]));
    end
    for (int core = 0; core < SLICE_CORES; core++)
      require(u_scoreboard.activations_of(core, 0, 32 * core + 12) == 10,
              $sformatf("ID %0d not delivered once in each variant", 32 * core + 12));

    // update rate with and without merging
    block(12);
    block(13);
    settle(16);
    for (int number = 0; number < SHARED_IDS; number++)
      if (mirror_priority[number] == PRIORITY_IDLE)
        program_priority(12, number, 60, 0);
    wait_idle();
    burst_rate(12, 1, merged_rate);
    burst_rate(12, 0, unmerged_rate);
    $display("FIGURE merged_updates_per_kcycle %0d", merged_rate);
    $display("FIGURE unmerged_updates_per_kcycle %0d", unmerged_rate);
    require(merged_rate > unmerged_rate + 100, "back-to-back updates to one word are not merged");
    burst(12, 1, 1);
    burst(12, 0, 1);
    unblock(12);
    unblock(13);
    wait_idle();
    for (int group = 0; group < 64; group++)
      read_group(12, group * 32);
    wait_idle();
    require(u_scoreboard.reads_checked >= 70, "reads not checked");
  endtask

  // --------------------------------------------------------------------------
  // Collisions
  // --------------------------------------------------------------------------
  task automatic stream_to_core(int core, int length, int low);
    longint stop = cycle + length;
    while (cycle < stop) begin
      if (offers.size() < 2) begin
        int number = 200 + random_below(64);
        int choice = random_below(8);
        if (choice == 0)
          clear_pending(core, number);
        else if (choice == 1)
          program_priority(core, number, low + random_below(127 - low), random_below(2));
        else
          set_pending(core, number);
      end
      tick(1);
    end
  endtask

  task automatic test_collide();
    reset_slice();
    u_cluster.auto_reply = 1;

    // a stream of updates to one core with a pending winner
    for (int number = 200; number < 264; number++)
      program_priority(4, number, 40 + random_below(80), random_below(2));
    program_priority(4, 100, 10, 0);
    program_priority(4, 101, 5, 1);
    block(4);
    settle();
    set_pending(4, 100);
    settle();
    unblock(4);
    stream_to_core(4, 300, 40);
    require(u_scoreboard.activations_of(4, 0, 100) == 1, "winner 100 starved by a stream to its core");
    set_pending(4, 101);
    stream_to_core(4, 300, 40);
    require(u_scoreboard.activations_of(4, 0, 101) == 1, "winner 101 starved by a stream to its core");
    for (int number = 200; number < 264; number++)
      clear_pending(4, number);
    wait_idle();

    // SET against the TAKE of one ID, then CLEAR against it
    program_priority(8, 500, 20, 1);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -6; offset <= 10; offset++) begin
        int previous = u_scoreboard.activations_of(8, 0, 500);
        int count;
        block(8);
        settle(16);
        set_pending(8, 500);
        settle();
        if (offset < 0) begin
          if (kind == 0)
            set_pending(8, 500);
          else
            clear_pending(8, 500, 1);
          tick(-offset);
          unblock(8);
        end else begin
          unblock(8);
          tick(offset);
          if (kind == 0)
            set_pending(8, 500);
          else
            clear_pending(8, 500, 1);
        end
        wait_idle();
        count = u_scoreboard.activations_of(8, 0, 500) - previous;
        if (kind == 0)
          require(count == 1 || count == 2, $sformatf("SET against TAKE at offset %0d: %0d ACTIVATEs", offset, count));
        else
          require(count <= 1, $sformatf("CLEAR against TAKE at offset %0d: %0d ACTIVATEs", offset, count));
        clear_pending(8, 500);
        settle();
      end

    // Direct SET against an emptied winner (protocol models 4.2). A PRIORITY
    // that raises ID 1 masks it from the winner while ID 33 is pending
    // behind it, and a second SET 33 follows. ID 1 beats 33 at either of its
    // priorities, and the long END puts the first ACTIVATE of 33 more than 32
    // cycles after its second SET, so each ID must be delivered exactly once.
    // With a gap, READs of core 12 keep the PRIORITY and the SET apart.
    u_cluster.end_delay = 60;
    for (int gap = 0; gap < 3; gap++)
      for (int offset = -4; offset <= 8; offset++) begin
        int first = u_scoreboard.activations_of(11, 0, 1);
        int second = u_scoreboard.activations_of(11, 0, 33);
        program_priority(11, 1, 10, 0);
        program_priority(11, 33, 20, 1);
        block(11);
        settle(16);
        set_pending(11, 1);
        set_pending(11, 33);
        settle();
        if (offset < 0) begin
          unblock(11);
          tick(-offset);
        end
        program_priority(11, 1, 15, 0);
        for (int k = 0; k < gap; k++)
          read_group(12, 64 * k);
        set_pending(11, 33);
        if (offset >= 0) begin
          tick(offset);
          unblock(11);
        end
        wait_idle();
        require(u_scoreboard.activations_of(11, 0, 1) == first + 1
                && u_scoreboard.activations_of(11, 0, 33) == second + 1,
                $sformatf("gap %0d offset %0d: IDs 1 and 33 delivered %0d and %0d times", gap, offset,
                          u_scoreboard.activations_of(11, 0, 1) - first,
                          u_scoreboard.activations_of(11, 0, 33) - second));
      end
    u_cluster.end_delay = 16;
    read_group(11, 0);
    read_group(11, 32);
    wait_idle();

    // A lone SET while a CLEAR of the winner is in flight. ID 1040 is the
    // winner and 1041 waits behind it in its group, and the core opens as
    // the CLEAR of 1040 goes in. The SET of 1552, in another block, must not
    // pass over 1041, which was pending and settled throughout.
    program_priority(13, 1040, 10, 0);
    program_priority(13, 1041, 20, 0);
    program_priority(13, 1552, 30, 1);
    for (int spacing = 1; spacing <= 7; spacing++)
      for (int offset = -6; offset <= 6; offset++) begin
        int uncovered = u_scoreboard.activations_of(13, 0, 1041);
        int lone = u_scoreboard.activations_of(13, 0, 1552);
        block(13);
        settle(16);
        set_pending(13, 1040);
        set_pending(13, 1041);
        settle();
        if (offset < 0) begin
          unblock(13);
          tick(-offset);
        end
        clear_pending(13, 1040);
        tick(spacing);
        set_pending(13, 1552);
        if (offset >= 0) begin
          tick(offset);
          unblock(13);
        end
        wait_idle();
        require(u_scoreboard.activations_of(13, 0, 1041) == uncovered + 1
                && u_scoreboard.activations_of(13, 0, 1552) == lone + 1,
                $sformatf("spacing %0d offset %0d: IDs 1041 and 1552 not delivered once each", spacing, offset));
      end

    // A lone SET to a core whose winner has just become deliverable while
    // READs of core 15 keep the issue stage busy, so the TAKE of the winner
    // waits for its turn. ID 1060 must still go first.
    program_priority(14, 1060, 10, 0);
    program_priority(14, 1700, 30, 1);
    for (int position = 0; position < 4; position += 2)
      for (int offset = -2; offset <= 8; offset++) begin
        int winner = u_scoreboard.activations_of(14, 0, 1060);
        int lone = u_scoreboard.activations_of(14, 0, 1700);
        block(14);
        settle(16);
        set_pending(14, 1060);
        settle();
        if (offset < 0) begin
          unblock(14);
          tick(-offset);
        end
        for (int k = 0; k < 6; k++) begin
          if (k == position)
            set_pending(14, 1700);
          read_group(15, 128 * k);
        end
        if (offset >= 0) begin
          tick(offset);
          unblock(14);
        end
        wait_idle();
        require(u_scoreboard.activations_of(14, 0, 1060) == winner + 1
                && u_scoreboard.activations_of(14, 0, 1700) == lone + 1,
                $sformatf("position %0d offset %0d: IDs 1060 and 1700 not delivered once each", position, offset));
      end

    // A TAKE and a direct SET entering one core's delivery queue in the
    // same cycle, with 0 to DEPTH - 2 entries already held. IDs 1400 and 1401
    // wait behind a running priority of 45 until an END lifts it, and the SET
    // of 1401 is sent at an offset to that END.
    u_cluster.auto_reply = 0;
    for (int core = 12; core <= 13; core++)
      for (int fill = 0; fill <= DEPTH - 2; fill++)
        for (int offset = -6; offset <= 12; offset++) begin
          int held = u_scoreboard.activations_of(core, 0, 1400);
          int direct = u_scoreboard.activations_of(core, 0, 1401);
          for (int k = 0; k < fill; k++)
            program_priority(core, 1410 + k, 100 - 10 * k, k & 1);
          program_priority(core, 1400, 50, 0);
          program_priority(core, 1401, 47, 1);
          settle(16);
          for (int k = 0; k < fill; k++) begin
            set_pending(core, 1410 + k);
            settle(16);
          end
          finish_interrupt(core, 1, 31, 45);
          settle(16);
          set_pending(core, 1400);
          settle();
          if (offset < 0) begin
            set_pending(core, 1401);
            tick(-offset);
            finish_interrupt(core, 1, 31, PRIORITY_IDLE);
          end else begin
            finish_interrupt(core, 1, 31, PRIORITY_IDLE);
            tick(offset / 2);
            if (offset % 2 == 1)
              read_group(7, 0);
            set_pending(core, 1401);
          end
          settle();
          release_queue(core);
          wait_idle();
          require(u_scoreboard.activations_of(core, 0, 1400) == held + 1
                  && u_scoreboard.activations_of(core, 0, 1401) == direct + 1,
                  $sformatf("core %0d fill %0d offset %0d: IDs 1400 and 1401 not delivered once each", core,
                            fill, offset));
        end

    // CLEAR of an activated, unacknowledged ID
    u_cluster.auto_reply = 0;
    program_priority(9, 510, 30, 0);
    settle();
    set_pending(9, 510);
    settle();
    clear_pending(9, 510, 1);
    settle();
    acknowledge(9, 0, 510, 30);
    finish_interrupt(9, 0, 510, PRIORITY_IDLE);
    wait_idle();
    require(u_scoreboard.activations_of(9, 0, 510) == 1, "ID 510 not delivered");

    // SET of an ID whose ACTIVATE is queued pends it again
    set_pending(9, 510);
    settle();
    set_pending(9, 510);
    settle();
    require(u_scoreboard.activations_of(9, 0, 510) == 2, "ID 510 not delivered on its second SET");
    acknowledge(9, 0, 510, 30);
    settle();
    finish_interrupt(9, 0, 510, PRIORITY_IDLE);
    wait_idle();
    require(u_scoreboard.activations_of(9, 0, 510) == 3, "ID 510 pended again was not delivered");
    acknowledge(9, 0, 510, 30);
    finish_interrupt(9, 0, 510, PRIORITY_IDLE);
    wait_idle();

    // PRIORITY against a SET of the same ID keeps port order
    u_cluster.auto_reply = 1;
    program_priority(14, 520, 40, 0);
    program_priority(14, 521, 20, 0);
    block(14);
    settle();
    set_pending(14, 521);
    set_pending(14, 520);
    program_priority(14, 520, 15, 1);
    settle();
    unblock(14);
    wait_idle();
    require(u_scoreboard.activations_of(14, 0, 520) == 1 && u_scoreboard.activations_of(14, 0, 521) == 1,
            "PRIORITY after SET not delivered in order");

    // PRIORITY without recompute, then SET and a TAKE at once
    program_priority(9, 1301, 6, 0);
    block(9);
    settle();
    program_priority(4, 1300, 12, 1, 0);
    set_pending(9, 1301);
    set_pending(9, 1300);
    unblock(9);
    wait_idle();
    require(u_scoreboard.activations_of(9, 0, 1300) == 1, "ID 1300 lost its priority without recompute");
    read_group(9, 1300);
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Full queues and credits
  // --------------------------------------------------------------------------
  task automatic test_credits();
    int previous;
    int notes;

    // full delivery queue
    reset_slice();
    for (int k = 0; k <= DEPTH; k++)
      program_priority(1, 600 + k, 100 - 10 * k, k & 1);
    program_priority(2, 700, 50, 0);
    settle();
    for (int k = 0; k < DEPTH; k++) begin
      set_pending(1, 600 + k);
      settle(20);
    end
    require(u_scoreboard.open_activations(1) == DEPTH, "queue not filled");
    set_pending(1, 600 + DEPTH);
    set_pending(2, 700);
    settle(100);
    require(u_scoreboard.activations_of(1, 0, 600 + DEPTH) == 0, "ACTIVATE beyond the delivery queue");
    require(u_scoreboard.activations_of(2, 0, 700) == 1, "full queue of core 1 blocked core 2");
    acknowledge(1, 0, 600, 100);
    settle();
    require(u_scoreboard.activations_of(1, 0, 600 + DEPTH) == 1, "freed queue entry not used");
    for (int k = DEPTH; k >= 1; k--)
      acknowledge(1, 0, 600 + k, 100 - 10 * k);
    acknowledge(2, 0, 700, 50);
    settle();
    for (int k = 0; k <= DEPTH; k++)
      finish_interrupt(1, 0, 600 + k, PRIORITY_IDLE);
    finish_interrupt(2, 0, 700, PRIORITY_IDLE);
    wait_idle();

    // no transmit credit
    u_cluster.initial_credits = 0;
    u_cluster.return_credit = 0;
    reset_slice();
    previous = u_scoreboard.activations;
    for (int core = 0; core < 6; core++)
      program_priority(core, 800 + core, 50, 0);
    settle();
    for (int core = 0; core < 6; core++)
      set_pending(core, 800 + core);
    settle(100);
    require(u_scoreboard.activations == previous, "ACTIVATE without a transmit credit");
    u_cluster.give_credits(1);
    settle(60);
    require(u_scoreboard.activations - previous == 1, "one credit did not give one ACTIVATE");
    u_cluster.give_credits(2);
    settle(60);
    require(u_scoreboard.activations - previous == 3, "two credits did not give two ACTIVATEs");
    u_cluster.give_credits(3);
    settle(60);
    require(u_scoreboard.activations - previous == 6, "credits lost");

    // fifteen credits held at once
    u_cluster.initial_credits = 15;
    reset_slice();
    previous = u_scoreboard.activations;
    for (int core = 0; core < SLICE_CORES; core++)
      program_priority(core, 820 + core, 40 + core, 0);
    settle();
    for (int core = 0; core < SLICE_CORES; core++)
      set_pending(core, 820 + core);
    settle(150);
    require(u_scoreboard.activations - previous == 15, "fifteen credits did not give fifteen ACTIVATEs");
    u_cluster.give_credits(1);
    settle(60);
    require(u_scoreboard.activations - previous == 16, "sixteenth ACTIVATE missing");
    u_cluster.return_credit = 1;
    u_cluster.initial_credits = 4;

    // no notify credit
    withhold_notify = 1;
    reset_slice();
    previous = u_scoreboard.activations;
    notes = u_scoreboard.notifications;
    u_cluster.auto_reply = 1;
    for (int core = 0; core < 6; core++)
      program_priority(core, 840 + core, 30, 1);
    settle();
    for (int core = 0; core < 6; core++)
      set_pending(core, 840 + core);
    tick(200);
    require(u_scoreboard.notifications == notes, "notification without a notify credit");
    require(u_scoreboard.activations - previous == 6, "deliveries stopped by the notify path");
    notify_gap = 12;
    withhold_notify = 0;
    wait_idle(SETTLE, 4000);
    require(u_scoreboard.notifications - notes == 12, "notifications lost while credits were withheld");
    notify_gap = 0;

    // update credits held and spent
    hold_updates = 1;
    for (int k = 0; k < 12; k++)
      set_pending(15, 860 + k);
    tick(50);
    hold_updates = 0;
    wait_idle();
    require(u_scoreboard.update_credit_pulses >= 16, "update credits not returned");
  endtask

  // --------------------------------------------------------------------------
  // Private interrupts
  // --------------------------------------------------------------------------
  task automatic test_private();
    int delivered;
    reset_slice();
    u_cluster.auto_reply = 1;

    // set-pending latency
    for (int core = 0; core < SLICE_CORES; core++)
      private_write(core, core, 10 + core, core & 1, 1);
    wait_idle();
    for (int core = 0; core < SLICE_CORES; core++) begin
      receive(CLUSTER_PRIVATE_SET, core, 1, core, 0);
      wait_idle(24);
    end
    $display("FIGURE private_activate_latency_cycles %0d", u_scoreboard.private_latency_max);
    require(u_scoreboard.private_latency_samples >= 12, "too few private latency samples");
    require(u_scoreboard.private_latency_max <= 10, "private set-pending latency over 10 cycles");

    // A rebuild after the private best is cleared finds a pending private
    // in each of the eight words, at every core.
    for (int word = 0; word < PRIVATE_IDS / 4; word++) begin
      int kept [SLICE_CORES];
      int cleared [SLICE_CORES];
      int previous [SLICE_CORES];
      for (int core = 0; core < SLICE_CORES; core++) begin
        kept[core] = 4 * word + core % 3;
        cleared[core] = (kept[core] + 4) % PRIVATE_IDS;
        previous[core] = u_scoreboard.activations_of(core, 1, kept[core]);
        private_write(core, kept[core], 60, 0, 1);
        private_write(core, cleared[core], 30, 1, 1);
        block(core);
      end
      settle(16);
      for (int core = 0; core < SLICE_CORES; core++) begin
        receive(CLUSTER_PRIVATE_SET, core, 1, kept[core], 0);
        receive(CLUSTER_PRIVATE_SET, core, 1, cleared[core], 0);
      end
      settle();
      for (int core = 0; core < SLICE_CORES; core++)
        receive(CLUSTER_PRIVATE_CLEAR, core, 1, cleared[core], 0);
      settle();
      for (int core = 0; core < SLICE_CORES; core++)
        unblock(core);
      wait_idle();
      for (int core = 0; core < SLICE_CORES; core++) begin
        require(u_scoreboard.activations_of(core, 1, kept[core]) == previous[core] + 1,
                $sformatf("private %0d of core %0d lost in the rebuild", kept[core], core));
        private_write(core, kept[core], PRIORITY_IDLE, 0, 0);
        private_write(core, cleared[core], PRIORITY_IDLE, 0, 0);
      end
      wait_idle();
    end

    // acknowledges during private rebuilds
    u_cluster.auto_reply = 0;
    delivered = u_scoreboard.private_activations;
    program_priority(5, 950, 20, 0);
    program_priority(6, 951, 22, 0);
    for (int number = 1; number <= 6; number++)
      private_write(5, number, 39 + number, 0, 1);
    settle();
    set_pending(5, 950);
    set_pending(6, 951);
    settle();
    for (int number = 1; number <= 6; number++)
      receive(CLUSTER_PRIVATE_SET, 5, 1, number, 0);
    settle();
    require(u_scoreboard.private_activations == delivered, "private delivered while blocked by the queue");
    // The running priorities of the acknowledges keep the privates back until
    // the rebuilds have settled.
    receive(CLUSTER_PRIVATE_CLEAR, 5, 1, 1, 0);
    acknowledge(5, 0, 950, 20);
    acknowledge(6, 0, 951, 22);
    receive(CLUSTER_PRIVATE_CLEAR, 5, 1, 2, 0);
    settle();
    finish_interrupt(5, 0, 950, PRIORITY_IDLE);
    finish_interrupt(6, 0, 951, PRIORITY_IDLE);
    settle();
    require(u_scoreboard.activations_of(5, 1, 3) == 1, "private 3 not delivered after the rebuilds");
    acknowledge(5, 1, 3, 42);
    receive(CLUSTER_PRIVATE_CLEAR, 5, 1, 4, 0);
    settle();
    finish_interrupt(5, 1, 3, PRIORITY_IDLE);
    settle();
    for (int number = 1; number <= 6; number++)
      private_read(5, number);
    settle();
    require(u_scoreboard.activations_of(5, 1, 5) == 2, "private 5 not delivered after the rebuilds");
    acknowledge(5, 1, 5, 44);
    finish_interrupt(5, 1, 5, PRIORITY_IDLE);
    u_cluster.auto_reply = 1;
    wait_idle();

    // configuration writes and reads against set and clear
    for (int core = 0; core < SLICE_CORES; core++)
      for (int number = 0; number < 8; number++)
        private_write(core, number, random_below(127), random_below(2), 1);
    for (int round = 0; round < 300; round++) begin
      int core = random_below(SLICE_CORES);
      int number = random_below(8);
      case (random_below(8))
        0: private_write(core, number, random_below(128), random_below(2), random_below(4) != 0);
        1: private_read(core, number);
        2: begin
          private_read(core, number);
          settle(4);
        end
        3: receive(CLUSTER_PRIVATE_CLEAR, core, 1, number, 0);
        4: if (random_below(4) == 0) block(core); else unblock(core);
        default: receive(CLUSTER_PRIVATE_SET, core, 1, number, 0);
      endcase
      tick(random_below(6));
    end
    for (int core = 0; core < SLICE_CORES; core++)
      unblock(core);
    wait_idle();
    for (int core = 0; core < SLICE_CORES; core++)
      for (int number = 0; number < PRIVATE_IDS; number += 3)
        private_read(core, number);
    wait_idle();
    require(u_scoreboard.private_activations > 50, "too few private deliveries");
    require(u_scoreboard.reads_checked > 200, "too few private reads");

    private_update_wait();
  endtask

  // --------------------------------------------------------------------------
  // Private update behind private TAKEs
  // --------------------------------------------------------------------------
  // The private engine serves every pending private TAKE before a private
  // update, so a PRIVATE_READ or PRIVATE_WRITE waits while TAKEs keep coming,
  // and the updates behind it wait at the head of the queue. Every TAKE needs a
  // delivery queue entry, and a private entry is freed only by an acknowledge
  // that the same engine finishes. The stream therefore ends after one TAKE
  // for each delivery queue entry, receive buffer entry and the receive hold
  // register, one more for the single receive event that the alternation
  // lets in, and the event in progress. Each takes at most TAKE_CYCLES.
  localparam int TAKE_CYCLES  = 8 + 4;
  localparam int STREAM_TAKES = SLICE_CORES * DEPTH + CLUSTER_RX_DEPTH + 2;
  localparam int WAIT_BOUND   = (STREAM_TAKES + 2) * TAKE_CYCLES;

  longint private_read_sent;
  longint clear_sent;
  longint read_data_seen;
  longint cleared_seen;

  always @(posedge main_clk) begin
    if (main_rst_n && update_valid && update_op == UPDATE_PRIVATE_READ)
      private_read_sent = cycle;
    if (main_rst_n && update_valid && update_op == UPDATE_CLEAR)
      clear_sent = cycle;
    if (main_rst_n && notify_valid && notify_op == NOTIFY_READ_DATA)
      read_data_seen = cycle;
    if (main_rst_n && notify_valid && notify_op == NOTIFY_CLEARED)
      cleared_seen = cycle;
  end

  // A PRIVATE_READ, then a PRIVATE_WRITE that waits at the head of the queue,
  // then a CLEAR with report behind it, all of private ID 31 or shared ID 2000,
  // which are never pending here
  task automatic probe_wait(int core, output int private_wait, output int shared_wait);
    private_read(core, 31);
    private_write(core, 31, PRIORITY_IDLE, 0, 0);
    clear_pending(core, 2000, 1);
    wait_idle(SETTLE, 20000);
    private_wait = int'(read_data_seen - private_read_sent);
    shared_wait = int'(cleared_seen - clear_sent);
  endtask

  // Each core holds 31 pending privates behind a running priority of 0, so
  // that every TAKE rebuilds from all eight words. Shared ENDs move the
  // running priorities, since their flits leave through the notify path and
  // keep the receive buffer free for acknowledges. The cluster acknowledges
  // each ACTIVATE after one cycle at priority 127 and sends no END, which
  // keeps the TAKEs coming for as long as the slice allows.
  task automatic private_update_wait();
    int base_private;
    int base_shared;
    int private_wait;
    int shared_wait;
    int worst_private = 0;
    int worst_shared = 0;

    reset_slice();
    u_cluster.auto_reply = 1;
    u_cluster.acknowledge_delay = 1;
    u_cluster.reply_level = PRIORITY_IDLE;
    u_cluster.reply_end = 0;

    probe_wait(15, base_private, base_shared);
    for (int core = 0; core < SLICE_CORES; core++)
      for (int number = 0; number < PRIVATE_IDS - 1; number++)
        private_write(core, number, 20 + number, number & 1, 1);
    wait_idle();

    for (int offset = 0; offset <= 24; offset += 4) begin
      int first;
      for (int core = 0; core < SLICE_CORES; core++)
        finish_interrupt(core, 0, 2047, 0);
      settle(16);
      for (int core = 0; core < SLICE_CORES; core++)
        for (int number = 0; number < PRIVATE_IDS - 1; number++)
          receive(CLUSTER_PRIVATE_SET, core, 1, number, 0);
      wait_idle();

      first = u_scoreboard.private_activations;
      for (int core = 0; core < SLICE_CORES; core++)
        finish_interrupt(core, 0, 2047, PRIORITY_IDLE);
      while (u_scoreboard.private_activations == first)
        tick(1);
      tick(offset);
      probe_wait(15, private_wait, shared_wait);
      $display("private wait: offset %0d, PRIVATE_READ %0d cycles, CLEAR behind it %0d cycles", offset,
               private_wait, shared_wait);
      if (private_wait > worst_private)
        worst_private = private_wait;
      if (shared_wait > worst_shared)
        worst_shared = shared_wait;
    end

    $display("FIGURE private_update_wait_cycles %0d", worst_private);
    $display("FIGURE private_head_wait_cycles %0d", worst_shared);
    $display("private wait: uncontended %0d and %0d cycles, bound %0d cycles beyond them", base_private,
             base_shared, WAIT_BOUND);
    require(worst_private <= base_private + WAIT_BOUND, "private update waited beyond its bound");
    require(worst_shared <= base_shared + WAIT_BOUND, "update behind a private update waited beyond its bound");
    require(worst_private > base_private + 10 * TAKE_CYCLES, "private update did not wait behind TAKEs");

    u_cluster.acknowledge_delay = 4;
    u_cluster.reply_level = -1;
    u_cluster.reply_end = 1;
  endtask

  // --------------------------------------------------------------------------
  // SET of an ID whose ACTIVATE is unacknowledged
  // --------------------------------------------------------------------------
  // ACTIVATEs of one core and ID since the watch began, with the priority of
  // the latest
  int watch_core;
  bit watch_private;
  int watch_number;
  int watch_count;
  int watch_level;

  always @(posedge main_clk)
    if (main_rst_n && cluster_tx_valid && cluster_tx_data[59:56] == watch_core[3:0]
        && cluster_tx_data[55] == watch_private
        && (watch_private ? int'(cluster_tx_data[48:44]) : int'(cluster_tx_data[54:44])) == watch_number) begin
      watch_count++;
      watch_level = cluster_tx_data[43:37];
    end

  function automatic void watch(int core, bit private_id, int number);
    watch_core = core;
    watch_private = private_id;
    watch_number = number;
    watch_count = 0;
    watch_level = -1;
  endfunction

  function automatic void configure(int core, bit private_id, int number, int level);
    if (private_id)
      private_write(core, number, level, 0, 1);
    else
      program_priority(core, number, level, 0);
  endfunction

  function automatic void pend(int core, bit private_id, int number);
    if (private_id)
      receive(CLUSTER_PRIVATE_SET, core, 1, number, 0);
    else
      set_pending(core, number);
  endfunction

  // Way 0 lowers the priority of the ID once it pends again, and way 1 lowers
  // it before the second SET, which then beats the queued entry at issue. The
  // first ACTIVATE stays unacknowledged until the hold has passed.
  task automatic requeue_case(int way, int core, bit private_id, int number, int first, int second, int gap);
    string label = $sformatf("%s %0d at core %0d, way %0d, gap %0d", private_id ? "private" : "shared", number,
                             core, way, gap);

    reset_slice();
    configure(core, private_id, number, first);
    settle();
    watch(core, private_id, number);
    pend(core, private_id, number);
    settle();
    require(watch_count == 1 && watch_level == first,
            $sformatf("%s: %0d ACTIVATEs at priority %0d for the first SET, expected one at %0d", label,
                      watch_count, watch_level, first));

    tick(gap);
    if (way == 0) begin
      pend(core, private_id, number);
      tick(100);
      configure(core, private_id, number, second);
    end else begin
      configure(core, private_id, number, second);
      tick(60);
      pend(core, private_id, number);
    end
    settle(160);
    if (watch_count != 1) begin
      fail($sformatf("%s: activated %0d times before the first ACTIVATE was acknowledged, last at priority %0d",
                     label, watch_count, watch_level));
      return;
    end

    acknowledge(core, private_id, number, first);
    settle(100);
    require(watch_count == 2 && watch_level == second,
            $sformatf("%s: %0d ACTIVATEs after the acknowledge, last at priority %0d, expected 2 with %0d", label,
                      watch_count, watch_level, second));

    acknowledge(core, private_id, number, second);
    settle(24);
    finish_interrupt(core, private_id, number, first);
    finish_interrupt(core, private_id, number, PRIORITY_IDLE);
    wait_idle();
    require(watch_count == 2, $sformatf("%s: %0d ACTIVATEs in all, expected 2", label, watch_count));
  endtask

  // Each case starts from a reset, so that a failing case, which stops at its
  // first miss, leaves the next one clean.
  task automatic test_requeue();
    int cases = 0;
    u_cluster.auto_reply = 0;
    for (int gap = 0; gap <= 40; gap += 20) begin
      requeue_case(0, 3, 0, 777, 96, 57, gap);
      requeue_case(1, 3, 0, 777, 96, 57, gap);
      requeue_case(0, 6, 1, 13, 90, 60, gap);
      requeue_case(1, 6, 1, 13, 90, 60, gap);
      requeue_case(0, 12, 0, 1290 + gap, 96, 57, gap);
      requeue_case(1, 12, 0, 1290 + gap, 96, 57, gap);
      cases += 6;
    end
    $display("requeue: %0d cases", cases);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------
  // Each round starts from a reset with the seed that a run of its own
  // would take, so +seed=1 +rounds=2 repeats +seed=1 and +seed=2.
  task automatic test_random();
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 1;
    for (int round = 0; round < rounds; round++) begin
      seed = (first_seed + round) * 32'h9E3779B9 + 32'h6D2B79F5;
      random_round();
    end
  endtask

  task automatic random_round();
    longint stop;
    int activations;
    int cleared;
    u_cluster.auto_reply = 0;
    u_cluster.acknowledge_delay = 4;
    u_cluster.end_delay = 16;
    notify_delay = 1;
    reset_slice();
    activations = u_scoreboard.activations;
    cleared = u_scoreboard.cleared_checked;
    random_targets();
    for (int number = 0; number < SHARED_IDS; number += 4)
      program_priority(target[number], number, random_below(128), random_below(2));
    for (int core = 0; core < SLICE_CORES; core++)
      for (int number = 0; number < 8; number++)
        private_write(core, number, random_below(128), random_below(2), 1);
    wait_idle();
    u_cluster.auto_reply = 1;
    u_cluster.acknowledge_delay = 1 + random_below(8);
    u_cluster.end_delay = 2 + random_below(30);
    notify_delay = 1 + random_below(6);

    stop = cycle + 6000;
    while (cycle < stop) begin
      if (offers.size() < 3 && random_below(3) != 0) begin
        int number = random_below(SHARED_IDS / 4) * 4;
        int core = target[number];
        case (random_below(16))
          0: program_priority(core, number, random_below(128), random_below(2));
          1, 2: clear_pending(core, number, random_below(2));
          3: read_group(core, number);
          4: private_write(random_below(SLICE_CORES), random_below(8), random_below(128), random_below(2),
                           random_below(4) != 0);
          5: private_read(random_below(SLICE_CORES), random_below(8));
          default: set_pending(core, number);
        endcase
      end
      if (u_cluster.outgoing.size() < 3 && random_below(12) == 0) begin
        int core = random_below(SLICE_CORES);
        case (random_below(4))
          0: receive(CLUSTER_PRIVATE_SET, core, 1, random_below(8), 0);
          1: receive(CLUSTER_PRIVATE_CLEAR, core, 1, random_below(8), 0);
          2: block(core);
          default: unblock(core);
        endcase
      end
      tick(1);
    end
    for (int core = 0; core < SLICE_CORES; core++)
      unblock(core);
    wait_idle(SETTLE, 10000);
    for (int core = 0; core < SLICE_CORES; core++)
      for (int group = 0; group < 64; group += 5)
        read_group(core, group * 32);
    wait_idle();
    $display("random: %0d activations, %0d reads, %0d CLEARED checked",
             u_scoreboard.activations - activations, u_scoreboard.reads_checked,
             u_scoreboard.cleared_checked - cleared);
    require(u_scoreboard.activations - activations > 300, "too few activations");
    require(u_scoreboard.cleared_checked - cleared > 20, "too few CLEARED reports");
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  task automatic pend_before_reset(int first_core = 0);
    random_targets();
    for (int number = 0; number < 256; number++)
      program_priority(target[number], number, random_below(100), random_below(2));
    u_cluster.auto_reply = 1;
    for (int core = first_core; core < first_core + 8; core++)
      block(core);
    settle(16);
    for (int number = 0; number < 256; number++)
      set_pending(target[number], number);
  endtask

  task automatic first_access_after_reset(int core);
    int previous = u_scoreboard.activations;
    // queued now, so each goes out in the first cycle that its credit allows
    program_priority(core, 1000, 9, 1);
    set_pending(core, 1000);
    receive(CLUSTER_PRIVATE_SET, core, 1, 7, 0);
    wait_ready();
    tick(2);
    require(first_update_sent == first_update_credit + 1,
            $sformatf("first update at cycle %0d, first credit at %0d", first_update_sent, first_update_credit));
    require(u_cluster.first_flit == u_cluster.first_credit + 1,
            $sformatf("first receive flit at cycle %0d, first credit at %0d", u_cluster.first_flit,
                      u_cluster.first_credit));
    settle();
    require(u_scoreboard.activations - previous == 1, "SET after reset not delivered");
    private_read(core, 7);
    // the IDs pended before the reset lie in groups 0 to 7
    for (int other = 0; other < SLICE_CORES; other++)
      for (int group = 0; group < 8; group++)
        read_group(other, group * 32);
    private_write(core, 7, 11, 0, 1);
    settle();
    require(u_scoreboard.activations_of(core, 1, 7) == 1, "private set before the sweep ended was lost");
    wait_idle();
  endtask

  task automatic test_reset();
    longint stop;

    // mid-traffic, at a random point and length
    reset_slice();
    pend_before_reset();
    stop = cycle + 300 + random_below(900);
    while (cycle < stop) begin
      if (offers.size() < 2)
        workload_update();
      tick(1);
    end
    reset_slice(RESET_CYCLES + random_below(20), 0);
    first_access_after_reset(2);
    require(u_cluster.sent_flits > 0, "no receive traffic");

    // minimum length from a random state
    pend_before_reset(8);
    stop = cycle + 100 + random_below(600);
    while (cycle < stop) begin
      if (offers.size() < 2)
        workload_update();
      tick(1);
    end
    reset_slice(RESET_CYCLES, 0);
    first_access_after_reset(5);

    // during a march element
    @(negedge main_clk);
    bist_valid = 1;
    bist_op = 3'b011;
    bist_select = 2'd0;
    bist_background = 0;
    @(negedge main_clk);
    bist_valid = 0;
    tick(20 + random_below(400));
    reset_slice(RESET_CYCLES, 0);
    first_access_after_reset(7);

    // during the sweep
    pend_before_reset(8);
    settle();
    reset_slice(RESET_CYCLES, 0);
    tick(10 + random_below(100));
    reset_slice(RESET_CYCLES, 0);
    first_access_after_reset(11);
    require(u_scoreboard.activations > 20, "too few activations");

    // Every delivery queue is full when the reset comes, and must take DEPTH
    // activations again afterwards.
    u_cluster.auto_reply = 0;
    for (int round = 0; round < 2; round++) begin
      for (int core = 0; core < SLICE_CORES; core++)
        for (int k = 0; k < DEPTH; k++)
          program_priority(core, 1024 + 8 * core + k, 100 - 10 * k, k & 1);
      settle(16);
      for (int k = 0; k < DEPTH; k++) begin
        for (int core = 0; core < SLICE_CORES; core++)
          set_pending(core, 1024 + 8 * core + k);
        settle();
      end
      for (int core = 0; core < SLICE_CORES; core++)
        require(u_scoreboard.open_activations(core) == DEPTH,
                $sformatf("round %0d: core %0d holds %0d activations, expected %0d", round, core,
                          u_scoreboard.open_activations(core), DEPTH));
      if (round == 0)
        reset_slice();
    end
    for (int core = 0; core < SLICE_CORES; core++)
      release_queue(core);
    u_cluster.auto_reply = 1;
  endtask

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------
  logic [15:0] march [MARCH_FIELDS * MARCH_ROWS];

  task automatic test_bist();
    int elements = 0;
    int fails_seen = 0;

    $readmemh("tests/cases/slice/march.hex", march);
    reset_slice();

    // state that must not survive the run
    program_priority(6, 900, 10, 0);
    program_priority(6, 901, 10, 0);
    program_priority(7, 902, 15, 1);
    block(6);
    settle(16);
    set_pending(6, 900);
    set_pending(7, 902);
    wait_idle();
    require(u_scoreboard.open_activations(7) == 1, "ID 902 not delivered before BIST");

    // quiet update and notify paths; the top takes its update credits back
    @(negedge main_clk);
    update_credits = 0;
    for (int row = 0; row < MARCH_ROWS; row++) begin
      int select = march[MARCH_FIELDS * row];
      int op = march[MARCH_FIELDS * row + 1];
      int background = march[MARCH_FIELDS * row + 2];
      int words = march[MARCH_FIELDS * row + 3];
      int steps = march[MARCH_FIELDS * row + 4];
      int expected_fail = march[MARCH_FIELDS * row + 5];
      int last = march[MARCH_FIELDS * row + 6];
      longint start;
      if (words == 0)
        break;
      bist_valid = 1;
      bist_op = op[2:0];
      bist_select = select[1:0];
      bist_background = background[0];
      start = cycle;
      @(negedge main_clk);
      bist_valid = 0;
      bist_op = '0;
      if (row == 0)
        receive(CLUSTER_PRIVATE_SET, 2, 1, 5, 0);
      for (int offset = 1; offset <= last; offset++) begin
        bit result_cycle = offset >= 4 && (offset - 4) % steps == 0;
        int word = (offset - 4) / steps;
        if (cycle != start + offset)
          fail("march timing lost");
        if (result_cycle) begin
          if (bist_fail !== expected_fail[0])
            fail($sformatf("macro %0d element %0d word %0d: bist_fail %b, expected %0d",
                           select, row, word, bist_fail, expected_fail));
          if (bist_fail)
            fails_seen++;
          if (bist_last !== (word == words - 1))
            fail($sformatf("macro %0d element %0d word %0d: bist_last %b", select, row, word, bist_last));
        end else if (bist_last !== 1'b0)
          fail($sformatf("macro %0d element %0d: bist_last at offset %0d", select, row, offset));
        if (offset < last)
          @(negedge main_clk);
      end
      elements++;
      // next element in the cycle after bist_last
      @(negedge main_clk);
    end
    bist_valid = 1;
    bist_op = BIST_OP_EXIT;
    @(negedge main_clk);
    bist_valid = 0;
    wait_ready();
    $display("bist: %0d elements, %0d failing words seen as expected", elements, fails_seen);
    require(elements >= 40 && fails_seen > 1000, "march table not run");

    // nothing from before the run may come back
    settle(100);
    require(u_scoreboard.activations_of(6, 0, 900) == 0, "ID pending before BIST was delivered");
    acknowledge(7, 0, 902, 15);
    settle();
    mirror_reset();
    set_pending(6, 901);
    set_pending(6, 903);
    clear_pending(6, 903);
    read_group(6, 901);
    private_read(2, 5);
    settle();
    require(u_scoreboard.activations_of(6, 0, 901) == 0, "ID disabled by the sweep was delivered");

    // normal traffic again
    program_priority(6, 904, 20, 1);
    set_pending(6, 904);
    program_priority(7, 905, 30, 0);
    set_pending(7, 905);
    settle();
    require(u_scoreboard.activations_of(6, 0, 904) == 1 && u_scoreboard.activations_of(7, 0, 905) == 1,
            "SET after BIST not delivered");
    acknowledge(6, 0, 904, 20);
    acknowledge(7, 0, 905, 30);
    finish_interrupt(6, 0, 904, PRIORITY_IDLE);
    finish_interrupt(7, 0, 905, PRIORITY_IDLE);
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  longint watchdog_cycles;

  always @(posedge main_clk) begin
    if (u_scoreboard.errors + test_errors >= 10) begin
      $display("too many errors in %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      $display("watchdog: %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    main_rst_n = 0;
    bist_valid = 0;
    bist_op = '0;
    bist_select = '0;
    bist_background = 0;
    test_errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", first_seed))
      first_seed = 1;
    seed = first_seed * 32'h9E3779B9 + 32'h6D2B79F5;
    watchdog_cycles = 200000;
    mirror_reset();
    for (int number = 0; number < SHARED_IDS; number++)
      target[number] = number % SLICE_CORES;

    case (test_name)
      "workload": test_workload();
      "saturate": test_saturate();
      "backlog":  test_backlog();
      "directed": test_directed();
      "merge":    test_merge();
      "collide":  test_collide();
      "credits":  test_credits();
      "private":  test_private();
      "random":   test_random();
      "reset":    test_reset();
      "bist":     test_bist();
      "requeue":  test_requeue();
      default:    fail({"unknown test ", test_name});
    endcase

    wait_idle();
    u_scoreboard.final_check(test_name);
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d activations, %0d notifications, %0d updates, %0d errors", test_name,
             u_scoreboard.activations, u_scoreboard.notifications, u_scoreboard.updates,
             u_scoreboard.errors + test_errors);
    if (u_scoreboard.errors + test_errors == 0 && u_scoreboard.activations > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
