// ============================================================================
// irqd_slice_scoreboard.sv : slice port checker for the delivery rules
// ============================================================================

module irqd_slice_scoreboard
  import irqd_pkg::*;
(
  input  logic        main_clk,
  input  logic        main_rst_n,
  input  longint      cycle,
  input  logic        update_valid,
  input  logic [2:0]  update_op,
  input  logic [3:0]  update_core,
  input  logic [10:0] update_id,
  input  logic [15:0] update_data,
  input  logic        update_credit,
  input  logic        notify_valid,
  input  logic [1:0]  notify_op,
  input  logic [31:0] notify_data,
  input  logic        notify_credit,
  input  logic        bist_valid,
  input  logic [2:0]  bist_op,
  input  logic        cluster_tx_valid,
  input  logic [63:0] cluster_tx_data,
  input  logic        cluster_tx_credit,
  input  logic        cluster_rx_valid,
  input  logic [63:0] cluster_rx_data,
  input  logic        cluster_rx_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and windows
  // --------------------------------------------------------------------------
  localparam int DEPTH          = irqd_slice_pkg::DELIVERY_DEPTH;
  localparam int SETTLE         = 32;
  localparam int RUNNING_SETTLE = 8;
  localparam int WINDOW         = 8;
  localparam int HISTORY        = 4;
  localparam int CORE_PAIRS     = SHARED_IDS + PRIVATE_IDS;
  localparam int PAIRS          = SLICE_CORES * CORE_PAIRS;
  localparam int KEYS           = SHARED_IDS + SLICE_CORES * PRIVATE_IDS;
  localparam int STARVE_LIMIT   = 256;
  localparam int NOTIFY_STALL   = 512;
  localparam int TX_CREDIT_MAX  = 15;
  localparam longint NEVER      = -1000000;

  // --------------------------------------------------------------------------
  // Pending state
  // --------------------------------------------------------------------------
  // Every (core, ID) pair keeps the updates of the last 32 cycles, whose order
  // against activations is still open, and the set of states the slice can be
  // in: state bit 2k+b means that the first k of those updates come before
  // the next TAKE and that the pending bit is then b.
  int unsigned     states        [PAIRS];
  byte unsigned    window_length [PAIRS];
  bit [WINDOW-1:0] window_set    [PAIRS];
  int unsigned     expired       [PAIRS];
  bit              listed        [PAIRS];
  int              candidates    [SLICE_CORES][$];
  int              expiry_pair   [$];
  longint          expiry_time   [$];

  // --------------------------------------------------------------------------
  // Priorities, private entries, running priority
  // --------------------------------------------------------------------------
  int     attribute       [KEYS];
  int     attribute_old   [KEYS][HISTORY];
  longint attribute_until [KEYS][HISTORY];
  int     attribute_count [KEYS];
  longint attribute_touch [KEYS];

  int     private_config      [SLICE_CORES * PRIVATE_IDS];
  bit     private_active      [SLICE_CORES * PRIVATE_IDS];
  longint private_active_time [SLICE_CORES * PRIVATE_IDS];

  int     running       [SLICE_CORES];
  int     running_old   [SLICE_CORES][HISTORY];
  longint running_until [SLICE_CORES][HISTORY];
  int     running_count [SLICE_CORES];

  // --------------------------------------------------------------------------
  // Delivery queues and expected notifications
  // --------------------------------------------------------------------------
  typedef struct {
    bit     private_id;
    int     number;
    int     level;
    longint acknowledged;
  } entry_t;

  typedef struct {
    int     op;
    int     data;
    longint since;
  } note_t;

  typedef struct {
    bit     private_id;
    int     core;
    int     number;
    longint since;
    int     must_one;
    int     must_zero;
  } read_t;

  typedef struct {
    int     pair;
    int     core;
    int     number;
    longint since;
    int     position;
    bit     allow_zero;
    bit     allow_one;
  } cleared_t;

  entry_t   queue [SLICE_CORES][$];
  note_t    expected_notes [$];
  read_t    reads [$];
  cleared_t clears [$];

  // --------------------------------------------------------------------------
  // Credits, modes and counters
  // --------------------------------------------------------------------------
  int update_credits;
  int rx_credits;
  int tx_credits;
  int notify_credits;

  bit     reset_seen;
  bit     in_reset;
  int     reset_cycles;
  bit     bist_active;
  bit     sweeping;
  bit     liveness_enable;
  bit     collect;
  bit     trace;
  longint seen_activations [$];
  note_t  seen_notes [$];

  int errors;
  int activations;
  int private_activations;
  int notifications;
  int updates;
  int reads_checked;
  int cleared_checked;
  int update_credit_pulses;

  longint last_update;
  longint last_receive;
  longint last_activate;
  longint last_notify;
  longint notify_wait;
  longint starve_since  [SLICE_CORES];
  int     pair_activations [PAIRS];

  bit     sample_open;
  bit     sample_private;
  int     sample_pair;
  longint sample_time;
  int     latency_max;
  int     latency_samples;
  int     private_latency_max;
  int     private_latency_samples;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic string name_of(bit private_id, int core, int number);
    return $sformatf("%s %0d at core %0d", private_id ? "private" : "ID", number, core);
  endfunction

  // --------------------------------------------------------------------------
  // Pair state
  // --------------------------------------------------------------------------
  function automatic int pair_of(int core, bit private_id, int number);
    return core * CORE_PAIRS + (private_id ? SHARED_IDS + number : number);
  endfunction

  function automatic int key_of(int core, bit private_id, int number);
    return private_id ? SHARED_IDS + core * PRIVATE_IDS + number : number;
  endfunction

  function automatic int possible_values(int pair);
    int mask = 0;
    int length = window_length[pair];
    for (int k = 0; k <= length; k++)
      for (int b = 0; b < 2; b++)
        if (states[pair][2 * k + b]) begin
          mask |= 1 << b;
          for (int i = k; i < length; i++)
            mask |= 1 << window_set[pair][i];
        end
    return mask;
  endfunction

  function automatic bit definitely_pending(int pair);
    bit any = 0;
    int length = window_length[pair];
    for (int k = 0; k <= length; k++)
      for (int b = 0; b < 2; b++)
        if (states[pair][2 * k + b]) begin
          if (b == 0)
            return 0;
          for (int i = k; i < length; i++)
            if (!window_set[pair][i])
              return 0;
          any = 1;
        end
    return any;
  endfunction

  function automatic int final_values(int pair);
    int mask = 0;
    int length = window_length[pair];
    for (int k = 0; k <= length; k++)
      for (int b = 0; b < 2; b++)
        if (states[pair][2 * k + b])
          mask |= 1 << ((length > k) ? int'(window_set[pair][length - 1]) : b);
    return mask;
  endfunction

  function automatic int unsigned activated_states(int pair);
    int unsigned next = 0;
    int length = window_length[pair];
    for (int k = 0; k <= length; k++)
      for (int b = 0; b < 2; b++)
        if (states[pair][2 * k + b])
          for (int j = k; j <= length; j++) begin
            bit value = (j == k) ? bit'(b) : window_set[pair][j - 1];
            if (value)
              next |= 1 << (2 * j);
          end
    return next;
  endfunction

  function automatic void expire_oldest(int pair);
    int unsigned next = 0;
    int length = window_length[pair];
    for (int k = 0; k <= length; k++)
      for (int b = 0; b < 2; b++)
        if (states[pair][2 * k + b]) begin
          if (k == 0)
            next |= 1 << window_set[pair][0];
          else
            next |= 1 << (2 * (k - 1) + b);
        end
    states[pair] = next;
    window_set[pair] = window_set[pair] >> 1;
    window_length[pair]--;
    expired[pair]++;
  endfunction

  function automatic void append(int pair, bit set_op);
    if (window_length[pair] == WINDOW) begin
      error($sformatf("bench: more than %0d updates of pair %0d in one window", WINDOW, pair));
      return;
    end
    window_set[pair][window_length[pair]] = set_op;
    window_length[pair]++;
    expiry_pair.push_back(pair);
    expiry_time.push_back(cycle);
    if (set_op && !listed[pair]) begin
      listed[pair] = 1;
      candidates[pair / CORE_PAIRS].push_back(pair);
    end
  endfunction

  function automatic void expire_window();
    while (expiry_time.size() > 0 && cycle - expiry_time[0] >= SETTLE) begin
      expire_oldest(expiry_pair[0]);
      void'(expiry_pair.pop_front());
      void'(expiry_time.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------
  // Priorities
  // --------------------------------------------------------------------------
  function automatic void attribute_prune(int key);
    while (attribute_count[key] > 0 && cycle - attribute_until[key][0] >= SETTLE) begin
      for (int i = 1; i < HISTORY; i++) begin
        attribute_old[key][i - 1] = attribute_old[key][i];
        attribute_until[key][i - 1] = attribute_until[key][i];
      end
      attribute_count[key]--;
    end
  endfunction

  function automatic void attribute_write(int key, int value);
    attribute_touch[key] = cycle;
    if (attribute[key] == value)
      return;
    attribute_prune(key);
    if (attribute_count[key] == HISTORY) begin
      error($sformatf("bench: more than %0d priority changes of key %0d in one window", HISTORY, key));
      return;
    end
    attribute_old[key][attribute_count[key]] = attribute[key];
    attribute_until[key][attribute_count[key]] = cycle;
    attribute_count[key]++;
    attribute[key] = value;
  endfunction

  function automatic bit attribute_allowed(int key, int value);
    attribute_prune(key);
    if (attribute[key] == value)
      return 1;
    for (int i = 0; i < attribute_count[key]; i++)
      if (attribute_old[key][i] == value)
        return 1;
    return 0;
  endfunction

  // A PRIORITY naming the ID, even with the same value, leaves it unsettled.
  function automatic bit attribute_settled(int key);
    return cycle - attribute_touch[key] >= SETTLE;
  endfunction

  // An ID whose priority was only raised in the window is still passed over
  // by nothing that its worst recent priority beats.
  function automatic bit attribute_lowered(int key);
    attribute_prune(key);
    for (int i = 0; i < attribute_count[key]; i++) begin
      int after = (i + 1 < attribute_count[key]) ? attribute_old[key][i + 1] : attribute[key];
      if ((after & 127) < (attribute_old[key][i] & 127))
        return 1;
    end
    return 0;
  endfunction

  function automatic int attribute_worst(int key);
    int worst = attribute[key] & 127;
    attribute_prune(key);
    for (int i = 0; i < attribute_count[key]; i++)
      if ((attribute_old[key][i] & 127) > worst)
        worst = attribute_old[key][i] & 127;
    return worst;
  endfunction

  function automatic bit better(int priority_a, bit private_a, int number_a,
                                int priority_b, bit private_b, int number_b);
    if (priority_a != priority_b)
      return priority_a < priority_b;
    if (private_a != private_b)
      return private_a;
    return number_a < number_b;
  endfunction

  // --------------------------------------------------------------------------
  // Running priority and queue
  // --------------------------------------------------------------------------
  function automatic void running_prune(int core);
    while (running_count[core] > 0 && cycle - running_until[core][0] >= RUNNING_SETTLE) begin
      for (int i = 1; i < HISTORY; i++) begin
        running_old[core][i - 1] = running_old[core][i];
        running_until[core][i - 1] = running_until[core][i];
      end
      running_count[core]--;
    end
  endfunction

  function automatic void running_write(int core, int value);
    running_prune(core);
    if (running_count[core] == HISTORY) begin
      for (int i = 1; i < HISTORY; i++) begin
        running_old[core][i - 1] = running_old[core][i];
        running_until[core][i - 1] = running_until[core][i];
      end
      running_count[core]--;
    end
    running_old[core][running_count[core]] = running[core];
    running_until[core][running_count[core]] = cycle;
    running_count[core]++;
    running[core] = value;
  endfunction

  function automatic bit running_allows(int core, int level);
    running_prune(core);
    if (level < running[core])
      return 1;
    for (int i = 0; i < running_count[core]; i++)
      if (level < running_old[core][i])
        return 1;
    return 0;
  endfunction

  function automatic bit running_requires(int core, int level);
    running_prune(core);
    if (level >= running[core])
      return 0;
    for (int i = 0; i < running_count[core]; i++)
      if (level >= running_old[core][i])
        return 0;
    return 1;
  endfunction

  function automatic bit running_settled(int core);
    running_prune(core);
    return running_count[core] == 0;
  endfunction

  function automatic void queue_prune(int core);
    entry_t kept [$];
    foreach (queue[core][i])
      if (queue[core][i].acknowledged < 0 || cycle - queue[core][i].acknowledged < RUNNING_SETTLE)
        kept.push_back(queue[core][i]);
    queue[core] = kept;
  endfunction

  function automatic int queue_open(int core);
    int count = 0;
    foreach (queue[core][i])
      if (queue[core][i].acknowledged < 0)
        count++;
    return count;
  endfunction

  function automatic bit queue_allows(int core, int level);
    if (queue_open(core) >= DEPTH)
      return 0;
    foreach (queue[core][i])
      if (queue[core][i].acknowledged < 0 && level >= queue[core][i].level)
        return 0;
    return 1;
  endfunction

  // Entries acknowledged in the last RUNNING_SETTLE cycles count, since the
  // slice frees an entry some cycles after its ACKNOWLEDGE is accepted.
  function automatic bit queue_holds(int core, bit private_id, int number, bit open_only);
    queue_prune(core);
    foreach (queue[core][i])
      if (queue[core][i].private_id == private_id && queue[core][i].number == number
          && (!open_only || queue[core][i].acknowledged < 0))
        return 1;
    return 0;
  endfunction

  function automatic bit queue_requires(int core, int level);
    queue_prune(core);
    if (queue[core].size() >= DEPTH)
      return 0;
    foreach (queue[core][i])
      if (level >= queue[core][i].level)
        return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------
  function automatic void candidates_prune(int core);
    int kept [$];
    foreach (candidates[core][i]) begin
      int pair = candidates[core][i];
      if (window_length[pair] == 0 && possible_values(pair) == 1)
        listed[pair] = 0;
      else
        kept.push_back(pair);
    end
    candidates[core] = kept;
  endfunction

  function automatic void pair_identity(int pair, output bit private_id, output int number);
    int offset = pair % CORE_PAIRS;
    private_id = offset >= SHARED_IDS;
    number = private_id ? offset - SHARED_IDS : offset;
  endfunction

  // best settled candidate of a core; returns its pair or -1
  function automatic int settled_best(int core, output int level);
    int best = -1;
    int best_level = 0;
    bit best_private = 0;
    int best_number = 0;
    candidates_prune(core);
    foreach (candidates[core][i]) begin
      int pair = candidates[core][i];
      bit private_id;
      int number;
      int key;
      pair_identity(pair, private_id, number);
      key = key_of(core, private_id, number);
      if (definitely_pending(pair) && attribute_settled(key)) begin
        int value = attribute[key] & 127;
        if (best < 0 || better(value, private_id, number, best_level, best_private, best_number)) begin
          best = pair;
          best_level = value;
          best_private = private_id;
          best_number = number;
        end
      end
    end
    level = best_level;
    return best;
  endfunction

  function automatic bit no_pending_work();
    for (int core = 0; core < SLICE_CORES; core++)
      foreach (candidates[core][i]) begin
        int pair = candidates[core][i];
        bit private_id;
        int number;
        pair_identity(pair, private_id, number);
        if (possible_values(pair) > 1 && (attribute[key_of(core, private_id, number)] & 127) < running[core])
          return 0;
      end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // State at reset and after BIST
  // --------------------------------------------------------------------------
  function automatic void clear_function();
    for (int pair = 0; pair < PAIRS; pair++) begin
      states[pair] = 1;
      window_length[pair] = 0;
      window_set[pair] = '0;
      expired[pair] = 0;
      listed[pair] = 0;
    end
    for (int core = 0; core < SLICE_CORES; core++) begin
      candidates[core].delete();
      queue[core].delete();
      running[core] = PRIORITY_IDLE;
      running_count[core] = 0;
      starve_since[core] = -1;
    end
    expiry_pair.delete();
    expiry_time.delete();
    for (int key = 0; key < KEYS; key++) begin
      attribute[key] = PRIORITY_IDLE;
      attribute_count[key] = 0;
      attribute_touch[key] = NEVER;
    end
    for (int index = 0; index < SLICE_CORES * PRIVATE_IDS; index++) begin
      private_config[index] = PRIORITY_IDLE;
      private_active[index] = 0;
      private_active_time[index] = NEVER;
    end
    expected_notes.delete();
    reads.delete();
    clears.delete();
    sample_open = 0;
  endfunction

  function automatic void clear_all();
    clear_function();
    update_credits = 0;
    rx_credits = 0;
    tx_credits = 0;
    notify_credits = 0;
    bist_active = 0;
  endfunction

  // --------------------------------------------------------------------------
  // ACTIVATE
  // --------------------------------------------------------------------------
  function automatic void on_activate(logic [63:0] flit);
    int core = flit[59:56];
    bit private_id = flit[55];
    int number = private_id ? int'(flit[48:44]) : int'(flit[54:44]);
    int level = flit[43:37];
    int group = flit[36];
    int pair;
    int key;
    int unsigned next;
    string name;

    pair = pair_of(core, private_id, number);
    key = key_of(core, private_id, number);
    name = name_of(private_id, core, number);
    if (trace)
      $display("%0d: ACTIVATE %s priority %0d group %0d", cycle, name, level, group);
    activations++;
    pair_activations[pair]++;
    if (private_id)
      private_activations++;
    if (collect)
      seen_activations.push_back(flit);

    if (flit[63:60] != CLUSTER_ACTIVATE)
      error($sformatf("tx flit of type %0d", flit[63:60]));
    if (flit[35:0] != 0 || (private_id && flit[54:49] != 0))
      error($sformatf("ACTIVATE of %s with unused bits set: %h", name, flit));
    if (bist_active)
      error($sformatf("ACTIVATE of %s during BIST", name));
    if (tx_credits < 1)
      error($sformatf("ACTIVATE of %s without a transmit credit", name));
    tx_credits--;

    // pending
    next = activated_states(pair);
    if (next == 0) begin
      error($sformatf("ACTIVATE of %s, which is not pending", name));
      next = 1;
    end
    foreach (clears[i])
      if (clears[i].pair == pair) begin
        int index = clears[i].position - int'(expired[pair]);
        bit zero = 0;
        bit one = 0;
        if (index >= 0) begin
          for (int j = 0; j <= window_length[pair]; j++)
            if (next[2 * j]) begin
              if (j <= index) begin
                bit value = (j == index) ? 1'b0 : window_set[pair][index - 1];
                if (value)
                  one = 1;
                else
                  zero = 1;
              end else begin
                zero |= clears[i].allow_zero;
                one |= clears[i].allow_one;
              end
            end
          clears[i].allow_zero = zero;
          clears[i].allow_one = one;
        end
      end
    states[pair] = next;
    foreach (reads[i])
      if (reads[i].core == core && reads[i].private_id == private_id && cycle - reads[i].since < SETTLE) begin
        if (!private_id && reads[i].number >> 5 == number >> 5)
          reads[i].must_one &= ~(1 << (number & 31));
        if (private_id && reads[i].number == number)
          reads[i].must_one &= ~(1 << 9);
      end

    // priority and group
    if (!attribute_allowed(key, level | group << 7))
      error($sformatf("ACTIVATE of %s with priority %0d group %0d, expected priority %0d group %0d",
                      name, level, group, attribute[key] & 127, attribute[key] >> 7));
    if (!running_allows(core, level))
      error($sformatf("ACTIVATE of %s at priority %0d against running priority %0d",
                      name, level, running[core]));
    if (queue_holds(core, private_id, number, 1))
      error($sformatf("ACTIVATE of %s while its earlier ACTIVATE is unacknowledged", name));
    if (queue_open(core) >= DEPTH)
      error($sformatf("ACTIVATE of %s with %0d unacknowledged activations", name, queue_open(core)));
    else if (!queue_allows(core, level))
      error($sformatf("ACTIVATE of %s at priority %0d not below every queued activation", name, level));

    // best of the core
    candidates_prune(core);
    foreach (candidates[core][i]) begin
      int other = candidates[core][i];
      bit other_private;
      int other_number;
      int other_key;
      pair_identity(other, other_private, other_number);
      other_key = key_of(core, other_private, other_number);
      if (other != pair && definitely_pending(other) && !attribute_lowered(other_key)
          && !queue_holds(core, other_private, other_number, 0))
        if (better(attribute_worst(other_key), other_private, other_number, level, private_id, number))
          error($sformatf("ACTIVATE of %s at priority %0d passes over %s at priority %0d",
                          name, level, name_of(other_private, core, other_number),
                          attribute_worst(other_key)));
    end

    queue_prune(core);
    queue[core].push_back('{private_id, number, level, -1});

    // latency samples
    if (sample_open) begin
      if (sample_pair == pair) begin
        int latency = int'(cycle - sample_time);
        if (sample_private) begin
          private_latency_samples++;
          if (latency > private_latency_max)
            private_latency_max = latency;
        end else begin
          latency_samples++;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
      sample_open = 0;
    end

    last_activate = cycle;
    starve_since[core] = -1;
  endfunction

  // --------------------------------------------------------------------------
  // Notifications
  // --------------------------------------------------------------------------
  function automatic void on_notify(int op, int data);
    notifications++;
    last_notify = cycle;
    if (trace)
      $display("%0d: notify %0d data %h", cycle, op, data);
    if (collect)
      seen_notes.push_back('{op, data, cycle});
    if (notify_credits < 1)
      error($sformatf("notification %0d without a notify credit", op));
    notify_credits--;
    if (bist_active)
      error("notification during BIST");

    case (op)
      NOTIFY_ACTIVATED, NOTIFY_ENDED: begin
        int found = -1;
        foreach (expected_notes[i])
          if (found < 0 && expected_notes[i].op == op && expected_notes[i].data == (data & 32'h7FFF))
            found = i;
        if (found < 0)
          error($sformatf("unexpected %s for ID %0d at core %0d (data %h)",
                          op == NOTIFY_ACTIVATED ? "ACTIVATED" : "ENDED", data & 'h7FF, (data >> 11) & 15, data));
        else
          expected_notes.delete(found);
      end
      NOTIFY_READ_DATA: begin
        if (reads.size() == 0)
          error($sformatf("READ_DATA %h with no read outstanding", data));
        else begin
          read_t item = reads.pop_front();
          int value = item.private_id ? (data & 'hFFFF) : data;
          reads_checked++;
          if ((value & item.must_one) != item.must_one || (value & item.must_zero) != 0)
            error($sformatf("READ_DATA %h for %s: bits %h must be one and bits %h zero",
                            value, name_of(item.private_id, item.core, item.number),
                            item.must_one, item.must_zero));
        end
      end
      default: begin
        int core = (data >> 11) & 15;
        int number = data & 'h7FF;
        bit old = data[15];
        int found = -1;
        foreach (clears[i])
          if (found < 0 && clears[i].core == core && clears[i].number == number)
            found = i;
        if (found < 0)
          error($sformatf("unexpected CLEARED for ID %0d at core %0d (data %h)", number, core, data));
        else begin
          cleared_t item = clears[found];
          int pair = item.pair;
          int index = item.position - int'(expired[pair]);
          clears.delete(found);
          cleared_checked++;
          if ((old && !item.allow_one) || (!old && !item.allow_zero))
            error($sformatf("CLEARED for ID %0d at core %0d reports %0d", number, core, old));
          // A set bit found by the CLEAR orders it before every later TAKE.
          if (old && index >= 0) begin
            int unsigned next = 0;
            for (int k = 0; k <= window_length[pair]; k++)
              for (int b = 0; b < 2; b++)
                if (states[pair][2 * k + b]) begin
                  if (k <= index)
                    next |= 1 << (2 * (index + 1));
                  else
                    next |= 1 << (2 * k + b);
                end
            states[pair] = next;
          end
        end
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Updates
  // --------------------------------------------------------------------------
  function automatic bit quiet_for_sample(int core, int pair, int key);
    if (bist_active || sweeping)
      return 0;
    // a SET has taken its own credit already
    if (update_credits != UPDATE_QUEUE_DEPTH - int'(pair % CORE_PAIRS < SHARED_IDS))
      return 0;
    if (cycle - last_update < 16 || cycle - last_activate < 16 || cycle - last_receive < 16)
      return 0;
    queue_prune(core);
    if (queue[core].size() != 0 || !running_settled(core))
      return 0;
    if ((attribute[key] & 127) >= running[core])
      return 0;
    if (window_length[pair] != 0 || possible_values(pair) != 1)
      return 0;
    return no_pending_work();
  endfunction

  function automatic void on_update(int op, int core, int number, int data);
    int pair = pair_of(core, 0, number);
    int key = number;
    bit open_sample = 0;

    updates++;
    if (trace)
      $display("%0d: update %0d core %0d ID %0d data %h", cycle, op, core, number, data);
    if (update_credits < 1)
      error("bench: update sent without an update credit");
    update_credits--;
    if (bist_active)
      error("bench: update sent during BIST");
    if (sample_open)
      sample_open = 0;

    case (op)
      UPDATE_SET: begin
        if ((data & 'hFF) != attribute[key])
          error($sformatf("bench: SET of ID %0d with %h against mirror %h", number, data & 'hFF, attribute[key]));
        open_sample = quiet_for_sample(core, pair, key);
        append(pair, 1);
      end
      UPDATE_CLEAR: begin
        if (data[DATA_REPORT_BIT]) begin
          int values = final_values(pair);
          clears.push_back('{pair, core, number, cycle, int'(expired[pair]) + window_length[pair],
                             values[0], values[1]});
        end
        append(pair, 0);
      end
      UPDATE_PRIORITY: begin
        attribute_write(key, data & 'hFF);
      end
      UPDATE_READ: begin
        read_t item;
        item.private_id = 0;
        item.core = core;
        item.number = number;
        item.since = cycle;
        item.must_one = 0;
        item.must_zero = 0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          int values = final_values(pair_of(core, 0, (number & ~31) + bit_index));
          if (values == 2)
            item.must_one |= 1 << bit_index;
          if (values == 1)
            item.must_zero |= 1 << bit_index;
        end
        reads.push_back(item);
      end
      UPDATE_PRIVATE_WRITE: begin
        int index = core * PRIVATE_IDS + (number & 31);
        int effective = data[DATA_ENABLE_BIT] ? (data & 'h7F) : PRIORITY_IDLE;
        private_config[index] = data & 'h1FF;
        attribute_write(key_of(core, 1, number & 31), effective | (data & 'h80));
      end
      UPDATE_PRIVATE_READ: begin
        int index = core * PRIVATE_IDS + (number & 31);
        int values = possible_values(pair_of(core, 1, number & 31));
        read_t item;
        item.private_id = 1;
        item.core = core;
        item.number = number & 31;
        item.since = cycle;
        item.must_one = private_config[index];
        item.must_zero = ~private_config[index] & 'hFFFF;
        item.must_zero &= ~(3 << 9);
        if (values == 2)
          item.must_one |= 1 << 9;
        if (values == 1)
          item.must_zero |= 1 << 9;
        if (cycle - private_active_time[index] >= SETTLE) begin
          if (private_active[index])
            item.must_one |= 1 << 10;
          else
            item.must_zero |= 1 << 10;
        end
        reads.push_back(item);
      end
      default: ;
    endcase

    if (open_sample) begin
      sample_open = 1;
      sample_private = 0;
      sample_pair = pair;
      sample_time = cycle;
    end
    last_update = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Cluster receive
  // --------------------------------------------------------------------------
  // The receive port has no order against the update port, so a private flit
  // accepted while a PRIVATE_READ of its ID waits may or may not show in the
  // READ_DATA. The bits that the flit can change are left open.
  function automatic void release_private_reads(int core, int number, int bits);
    foreach (reads[i])
      if (reads[i].private_id && reads[i].core == core && reads[i].number == number) begin
        reads[i].must_one &= ~bits;
        reads[i].must_zero &= ~bits;
      end
  endfunction

  function automatic void on_receive(logic [63:0] flit);
    int kind = flit[63:60];
    int core = flit[59:56];
    bit private_id = flit[55];
    int number = private_id ? int'(flit[48:44]) : int'(flit[54:44]);
    int level = flit[43:37];
    int index = core * PRIVATE_IDS + (number & 31);
    bit open_sample = 0;

    if (trace)
      $display("%0d: receive %0d %s level %0d", cycle, kind, name_of(private_id, core, number), level);
    if (rx_credits < 1)
      error("bench: rx flit sent without a receive credit");
    rx_credits--;
    if (sample_open)
      sample_open = 0;
    if (bist_active) begin
      last_receive = cycle;
      return;
    end

    case (kind)
      CLUSTER_ACKNOWLEDGE: begin
        int found = -1;
        foreach (queue[core][i])
          if (found < 0 && queue[core][i].acknowledged < 0
              && queue[core][i].private_id == private_id && queue[core][i].number == number)
            found = i;
        if (found >= 0) begin
          queue[core][found].acknowledged = cycle;
          running_write(core, level);
          if (private_id) begin
            private_active[index] = 1;
            private_active_time[index] = cycle;
            release_private_reads(core, number & 31, 1 << 10);
          end else
            expected_notes.push_back('{NOTIFY_ACTIVATED, core << 11 | number, cycle});
        end
      end
      CLUSTER_END: begin
        running_write(core, level);
        if (private_id) begin
          private_active[index] = 0;
          private_active_time[index] = cycle;
          release_private_reads(core, number & 31, 1 << 10);
        end else
          expected_notes.push_back('{NOTIFY_ENDED, core << 11 | number, cycle});
      end
      CLUSTER_PRIVATE_SET: begin
        int pair = pair_of(core, 1, number & 31);
        int key = key_of(core, 1, number & 31);
        if (!private_id)
          error("bench: PRIVATE_SET without the private bit");
        open_sample = quiet_for_sample(core, pair, key);
        append(pair, 1);
        release_private_reads(core, number & 31, 1 << 9);
      end
      CLUSTER_PRIVATE_CLEAR: begin
        append(pair_of(core, 1, number & 31), 0);
        release_private_reads(core, number & 31, 1 << 9);
      end
      default: ;
    endcase

    if (open_sample) begin
      sample_open = 1;
      sample_private = 1;
      sample_pair = pair_of(core, 1, number & 31);
      sample_time = cycle;
    end
    last_receive = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Liveness
  // --------------------------------------------------------------------------
  function automatic void check_liveness();
    bit notify_blocked = notify_credits == 0 && (expected_notes.size() > 0 || reads.size() > 0 || clears.size() > 0);
    for (int core = 0; core < SLICE_CORES; core++) begin
      int level;
      int best = settled_best(core, level);
      bit best_private;
      int best_number;
      bit best_queued = 0;
      if (best >= 0) begin
        pair_identity(best, best_private, best_number);
        best_queued = queue_holds(core, best_private, best_number, 0);
      end
      if (best >= 0 && liveness_enable && !notify_blocked && !bist_active && !sweeping && !best_queued
          && tx_credits > 0 && running_requires(core, level) && queue_requires(core, level)) begin
        if (starve_since[core] < 0)
          starve_since[core] = cycle;
        else if (cycle - starve_since[core] > STARVE_LIMIT) begin
          bit private_id;
          int number;
          pair_identity(best, private_id, number);
          error($sformatf("%s at priority %0d deliverable for %0d cycles without ACTIVATE",
                          name_of(private_id, core, number), level, cycle - starve_since[core]));
          starve_since[core] = -1;
        end
      end else
        starve_since[core] = -1;
    end
    // notifications owed while the slice holds a notify credit
    if (notify_credits == 0 || (expected_notes.size() == 0 && reads.size() == 0 && clears.size() == 0))
      notify_wait = cycle;
    else if (cycle - notify_wait > NOTIFY_STALL && cycle - last_notify > NOTIFY_STALL) begin
      error($sformatf("%0d notifications outstanding with credit for %0d cycles",
                      expected_notes.size() + reads.size() + clears.size(), NOTIFY_STALL));
      notify_wait = cycle;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Queries for the sequencer
  // --------------------------------------------------------------------------
  function automatic bit idle();
    return expected_notes.size() == 0 && reads.size() == 0 && clears.size() == 0
           && update_credits == UPDATE_QUEUE_DEPTH && rx_credits == CLUSTER_RX_DEPTH;
  endfunction

  function automatic bit possibly_pending(int core, bit private_id, int number);
    return possible_values(pair_of(core, private_id, number)) > 1;
  endfunction

  function automatic int pending_count(int core);
    int count = 0;
    candidates_prune(core);
    foreach (candidates[core][i])
      if (possible_values(candidates[core][i]) > 1)
        count++;
    return count;
  endfunction

  function automatic int activations_of(int core, bit private_id, int number);
    return pair_activations[pair_of(core, private_id, number)];
  endfunction

  function automatic int open_activations(int core);
    return queue_open(core);
  endfunction

  function automatic void final_check(string label);
    if (expected_notes.size() > 0)
      error($sformatf("%s: %0d ACTIVATED or ENDED never came, first op %0d data %h", label,
                      expected_notes.size(), expected_notes[0].op, expected_notes[0].data));
    if (reads.size() > 0)
      error($sformatf("%s: %0d READ_DATA never came", label, reads.size()));
    if (clears.size() > 0)
      error($sformatf("%s: %0d CLEARED never came", label, clears.size()));
    if (update_credits != UPDATE_QUEUE_DEPTH)
      error($sformatf("%s: %0d update credits held, expected %0d", label, update_credits, UPDATE_QUEUE_DEPTH));
    if (rx_credits != CLUSTER_RX_DEPTH)
      error($sformatf("%s: %0d receive credits held, expected %0d", label, rx_credits, CLUSTER_RX_DEPTH));
  endfunction

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------
  initial begin
    errors = 0;
    activations = 0;
    private_activations = 0;
    notifications = 0;
    updates = 0;
    reads_checked = 0;
    cleared_checked = 0;
    update_credit_pulses = 0;
    reset_cycles = 0;
    sweeping = 0;
    sample_open = 0;
    trace = $test$plusargs("trace");
    reset_seen = 0;
    in_reset = 0;
    liveness_enable = 1;
    collect = 0;
    latency_max = 0;
    latency_samples = 0;
    private_latency_max = 0;
    private_latency_samples = 0;
    last_update = NEVER;
    last_receive = NEVER;
    last_activate = NEVER;
    last_notify = NEVER;
    notify_wait = 0;
    for (int pair = 0; pair < PAIRS; pair++)
      pair_activations[pair] = 0;
    clear_all();
  end

  always @(posedge main_clk) begin
    if (!main_rst_n) begin
      if (!in_reset) begin
        clear_all();
        reset_cycles = 0;
      end
      in_reset = 1;
      reset_seen = 1;
      sweeping = 0;
      reset_cycles++;
      // The reset input has its own port register and the outputs theirs, so
      // outputs are judged from the third cycle of reset.
      if (reset_cycles >= 3) begin
        if (update_credit)
          error("update credit during reset");
        if (cluster_rx_credit)
          error("receive credit during reset");
        if (cluster_tx_valid)
          error("ACTIVATE during reset");
        if (notify_valid)
          error("notification during reset");
      end
    end else if (reset_seen) begin
      if (in_reset) begin
        in_reset = 0;
        sweeping = 1;
      end
      expire_window();

      // outputs first: nothing accepted in this cycle can reach them
      if (cluster_tx_valid)
        on_activate(cluster_tx_data);
      if (notify_valid)
        on_notify(notify_op, notify_data);
      if (update_credit) begin
        update_credit_pulses++;
        if (bist_active)
          error("update credit during BIST");
        update_credits++;
        sweeping = 0;
        if (update_credits > UPDATE_QUEUE_DEPTH)
          error($sformatf("%0d update credits held, more than the queue", update_credits));
      end
      if (cluster_rx_credit) begin
        // A flit dropped during BIST gets its credit back, so only the count is judged.
        rx_credits++;
        if (rx_credits > CLUSTER_RX_DEPTH)
          error($sformatf("%0d receive credits held, more than the buffer", rx_credits));
      end

      // inputs
      if (cluster_tx_credit) begin
        tx_credits++;
        if (tx_credits > TX_CREDIT_MAX)
          error("bench: more than 15 transmit credits");
      end
      if (notify_credit) begin
        notify_credits++;
        if (notify_credits > NOTIFY_BUFFER_DEPTH)
          error("bench: more than four notify credits");
      end
      if (bist_valid) begin
        if (bist_op != BIST_OP_EXIT) begin
          if (!bist_active) begin
            if (update_credits != UPDATE_QUEUE_DEPTH)
              error("bench: BIST started with updates in flight");
            update_credits = 0;
          end
          bist_active = 1;
        end else begin
          bist_active = 0;
          sweeping = 1;
          clear_function();
        end
      end
      if (update_valid)
        on_update(update_op, update_core, update_id, update_data);
      if (cluster_rx_valid)
        on_receive(cluster_rx_data);

      if (sample_open && cycle - sample_time > 64)
        sample_open = 0;
      if (cycle % 4 == 0)
        check_liveness();
    end
  end

endmodule
