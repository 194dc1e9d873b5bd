// ============================================================================
// irqd_tb_scoreboard.sv : port monitor and delivery checker of irqd
// ============================================================================

module irqd_tb_scoreboard (
  input  logic             main_clk,
  input  logic             fabric_clk,
  input  logic             main_rst_n,
  input  logic             fabric_rst_n,
  input  logic [255:0]     wired_irq,
  input  logic             msg_valid,
  input  logic             msg_ready,
  input  logic [63:0]      msg_data,
  input  logic             ahb_hsel,
  input  logic [17:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  input  logic             ahb_hreadyout,
  input  logic             ahb_hresp,
  input  logic [31:0]      ahb_hrdata,
  input  logic [3:0]       tx_valid,
  input  logic [3:0][63:0] tx_data,
  input  logic [3:0]       rx_valid,
  input  logic [3:0][63:0] rx_data,
  input  logic [3:0]       rx_credit
);

  import irqd_pkg::*;
  import irqd_tb_pkg::*;

  localparam int SOURCE_MESSAGE  = 0;
  localparam int SOURCE_REGISTER = 1;
  localparam int SOURCE_WIRED    = 2;
  localparam int SOURCE_END      = 3;
  localparam int SOURCE_PRIVATE  = 4;

  localparam int SWEEP_CYCLES          = 2048;
  localparam int FABRIC_RELEASE_CYCLES = 5;

  // One SET event not yet matched by an ACTIVATE. A certain event must be
  // delivered; a maybe event may be delivered once or not at all.
  typedef struct {
    int start;
    int settle;
    int expire;
    bit certain;
    int core;
    int alt_core;
    int alt_until;
    int source;
    int tag;
  } event_t;

  typedef struct {
    int id;
    bit is_private;
    int priority_value;
    int cycle;
  } entry_t;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Margins in main cycles from a stimulus at the ports to its certain effect
  // at the slice port, where the windows of Ports and registers 8.2 start.
  // The top's queues set them, since the path latency is fixed only without
  // contention. They delay when a check applies and never admit an outcome.
  int latency_message  = 64;
  int latency_register = 48;
  int latency_wired    = 96;
  int latency_end      = 96;
  int settle_window    = 32;
  int running_window   = 8;
  int active_margin    = 64;
  int read_margin      = 40;
  int idle_quiet       = 100;

  bit checking             = 0;
  bit order_check_on       = 1;
  bit main_error_expected  = 0;
  bit main_error_allowed   = 0;
  bit status_check_off     = 0;
  bit functional_off       = 0;

  // ==========================================================================
  // State
  // ==========================================================================
  int errors = 0;
  int cycle  = 0;

  // resets, in main cycles
  bit main_in_reset      = 0;
  int main_reset_edges   = 0;
  int main_assert_cycle  = -NEVER;
  int main_release_cycle = -NEVER;
  int fabric_either_edges = 0;
  int fabric_own_edges    = 0;
  int fabric_assert_cycle = -NEVER;
  bit [3:0] early_credit  = '0;
  int ready_hold          = -1;

  // configuration models
  logic [15:0] config_now [2048];
  logic [15:0] config_previous [2048];
  int          config_settle [2048];
  bit          config_uncorrectable [2048];
  int          config_write_end [2048];
  logic [31:0] translation_now [TRANSLATION_ENTRIES];
  logic [31:0] translation_previous [TRANSLATION_ENTRIES];
  int          translation_settle [TRANSLATION_ENTRIES];
  logic [8:0]  private_now [PRIVATE_ENTRIES];
  logic [8:0]  private_previous [PRIVATE_ENTRIES];
  int          private_settle [PRIVATE_ENTRIES];
  int          private_write_end [PRIVATE_ENTRIES];
  int          reject_certain [$];
  int          reject_maybe [$];

  // shared interrupts
  event_t shared_events [2048][$];
  int     last_change [2048];
  int     in_flight [2048];
  int     active_count [2048];
  int     acknowledge_cycle [2048];
  int     end_cycle [2048];

  // private interrupts, index core * 32 + private ID
  event_t private_events [PRIVATE_ENTRIES][$];
  int     private_last_change [PRIVATE_ENTRIES];
  int     private_in_flight [PRIVATE_ENTRIES];
  int     private_active_count [PRIVATE_ENTRIES];
  int     private_acknowledge_cycle [PRIVATE_ENTRIES];
  int     private_end_cycle [PRIVATE_ENTRIES];

  // cores
  int     running_now [CORES];
  int     running_change [CORES][$];
  int     running_old [CORES][$];
  entry_t delivery [CORES][$];
  int     core_ids [CORES][$];

  // wired lines
  logic [255:0] line_state = '0;
  int           line_change [256];

  // statistics
  int activations         = 0;
  int private_activations = 0;
  int set_events          = 0;
  int messages_accepted   = 0;
  int message_latency_min = NEVER;
  int message_latency_max = 0;
  int ready_low_offered   = 0;
  int next_tag            = 1;
  int order_compared      = 0;
  int pending_known [2];
  int active_known [2];
  int private_known [2];
  record_t activation_log [$];

  // current AHB access
  bit          access_active      = 0;
  bit          access_first       = 0;
  bit          access_write       = 0;
  logic [17:0] access_address     = '0;
  logic [2:0]  access_size        = '0;
  logic [31:0] access_wdata       = '0;
  region_t     access_region      = REGION_ILLEGAL;
  int          access_index       = 0;
  int          access_start       = 0;
  bit          access_error_first = 0;
  bit          access_begun       = 0;
  int          access_tag         = 0;
  bit          access_must_error  = 0;
  int          access_init_expect = -1;
  int          accesses           = 0;

  initial begin
    pending_known = '{0, 0};
    active_known  = '{0, 0};
    private_known = '{0, 0};
    for (int id = 0; id < 2048; id++) begin
      acknowledge_cycle[id] = -NEVER;
      end_cycle[id]         = -NEVER;
    end
    for (int index = 0; index < PRIVATE_ENTRIES; index++) begin
      private_acknowledge_cycle[index] = -NEVER;
      private_end_cycle[index]         = -NEVER;
    end
    for (int line = 0; line < 256; line++)
      line_change[line] = -NEVER;
    reset_model(1);
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void report(input string text);
    $display("ERROR %0t scoreboard cycle %0d: %s", $realtime, cycle, text);
    errors = errors + 1;
  endfunction

  function automatic bit better(int priority_a, bit private_a, int id_a,
                                int priority_b, bit private_b, int id_b);
    if (priority_a != priority_b)
      return priority_a < priority_b;
    if (private_a != private_b)
      return private_a;
    return id_a < id_b;
  endfunction

  function automatic void note_core(int core, int id);
    foreach (core_ids[core][k])
      if (core_ids[core][k] == id)
        return;
    core_ids[core].push_back(id);
  endfunction

  function automatic bit sweep_running();
    return !main_in_reset && cycle > main_release_cycle + 2 &&
           cycle < main_release_cycle + SWEEP_CYCLES - 40;
  endfunction

  function automatic bit main_settled(int at);
    return !main_in_reset && at >= main_release_cycle + SWEEP_CYCLES + 200;
  endfunction

  // Main reset sweeps every table, and BIST does the same except for the
  // reject counter.
  function automatic void reset_model(bit clear_rejects);
    for (int id = 0; id < 2048; id++) begin
      config_now[id]       = CONFIG_RESET;
      config_previous[id]  = CONFIG_RESET;
      config_settle[id]    = 0;
      config_write_end[id] = 0;
      shared_events[id].delete();
      last_change[id]  = cycle;
      in_flight[id]    = 0;
      active_count[id] = 0;
    end
    for (int index = 0; index < TRANSLATION_ENTRIES; index++) begin
      translation_now[index]      = '0;
      translation_previous[index] = '0;
      translation_settle[index]   = 0;
    end
    for (int index = 0; index < PRIVATE_ENTRIES; index++) begin
      private_now[index]          = PRIVATE_RESET;
      private_previous[index]     = PRIVATE_RESET;
      private_settle[index]       = 0;
      private_write_end[index]    = 0;
      private_events[index].delete();
      private_last_change[index]  = cycle;
      private_in_flight[index]    = 0;
      private_active_count[index] = 0;
    end
    for (int core = 0; core < CORES; core++) begin
      running_now[core] = 127;
      running_change[core].delete();
      running_old[core].delete();
      delivery[core].delete();
      core_ids[core].delete();
    end
    if (clear_rejects) begin
      reject_certain.delete();
      reject_maybe.delete();
    end
  endfunction

  // ==========================================================================
  // Shared events
  // ==========================================================================
  function automatic void add_shared(int id, int start, int settle, bit certain, int source, int tag);
    event_t item;
    if (config_uncorrectable[id])
      return;
    item.start     = start;
    item.settle    = settle;
    item.expire    = NEVER;
    item.certain   = certain;
    item.core      = config_target(config_now[id]);
    item.alt_core  = -1;
    item.alt_until = 0;
    item.source    = source;
    item.tag       = tag;

    // a lookup that meets a CONFIG write uses the old or the new target
    // (Ports and registers 8.3)
    if (cycle < config_settle[id] && config_target(config_previous[id]) != item.core) begin
      item.alt_core  = config_target(config_previous[id]);
      item.alt_until = config_settle[id];
      note_core(item.alt_core, id);
    end
    shared_events[id].push_back(item);
    note_core(item.core, id);
    last_change[id] = cycle;
    set_events = set_events + 1;
  endfunction

  // Events that certainly reached the slice before the CLEAR may be delivered
  // only until the CLEAR has settled, and later ones may or may not survive
  // it (Ports and registers 8.2 and 8.3).
  function automatic void clear_shared(int id, int at, int expire, int tag);
    if (config_uncorrectable[id])
      return;
    foreach (shared_events[id][k]) begin
      if (shared_events[id][k].settle <= at) begin
        shared_events[id][k].expire = expire;
        shared_events[id][k].tag    = tag;
      end
      shared_events[id][k].certain = 0;
    end
    last_change[id] = cycle;
  endfunction

  function automatic bit at_core(event_t item, int core, int at);
    return item.core == core || (item.alt_core == core && at < item.alt_until);
  endfunction

  function automatic bit settled_at(event_t item, int core, int at);
    return item.certain && item.core == core && item.settle <= at && item.expire == NEVER &&
           (item.alt_core < 0 || item.alt_until <= at);
  endfunction

  function automatic void prune_shared(int id);
    for (int k = shared_events[id].size() - 1; k >= 0; k--)
      if (shared_events[id][k].expire < cycle)
        shared_events[id].delete(k);
  endfunction

  // ==========================================================================
  // Private events
  // ==========================================================================
  function automatic void add_private(int index, int at);
    event_t item;
    item.start     = at;
    item.settle    = at + settle_window;
    item.expire    = NEVER;
    item.certain   = 1;
    item.core      = index / 32;
    item.alt_core  = -1;
    item.alt_until = 0;
    item.source    = SOURCE_PRIVATE;
    item.tag       = 0;
    private_events[index].push_back(item);
    private_last_change[index] = at;
  endfunction

  function automatic void clear_private(int index, int at);
    foreach (private_events[index][k]) begin
      if (private_events[index][k].settle <= at)
        private_events[index][k].expire = at + settle_window;
      private_events[index][k].certain = 0;
    end
    private_last_change[index] = at;
  endfunction

  // ==========================================================================
  // Delivery checks
  // ==========================================================================
  function automatic int allowed_running(int core, int at);
    int allowed;
    allowed = running_now[core];
    foreach (running_change[core][k])
      if (at - running_change[core][k] < running_window && running_old[core][k] > allowed)
        allowed = running_old[core][k];
    return allowed;
  endfunction

  function automatic void set_running(int core, int value);
    running_change[core].push_back(cycle);
    running_old[core].push_back(running_now[core]);
    running_now[core] = value;
    while (running_change[core].size() > 8) begin
      void'(running_change[core].pop_front());
      void'(running_old[core].pop_front());
    end
  endfunction

  function automatic void check_order(int core, int at, int priority_value, bit is_private, int id);
    for (int k = core_ids[core].size() - 1; k >= 0; k--) begin
      int  other;
      bit  present;
      bit  waiting;
      other   = core_ids[core][k];
      present = 0;
      waiting = 0;
      foreach (shared_events[other][e]) begin
        if (at_core(shared_events[other][e], core, at))
          present = 1;
        if (settled_at(shared_events[other][e], core, at))
          waiting = 1;
      end
      if (!present) begin
        core_ids[core].delete(k);
        continue;
      end
      if (!waiting || (!is_private && other == id))
        continue;
      if (config_settle[other] > at || !config_now[other][8] || config_target(config_now[other]) != core)
        continue;
      order_compared = order_compared + 1;
      if (better(int'(config_now[other][6:0]), 0, other, priority_value, is_private, id))
        report($sformatf("core %0d: ACTIVATE of %s %0d at priority %0d passed over shared %0d at priority %0d",
                         core, is_private ? "private" : "shared", id, priority_value, other,
                         config_now[other][6:0]));
    end
    for (int number = 0; number < PRIVATE_IDS; number++) begin
      int index;
      bit waiting;
      index   = core * 32 + number;
      waiting = 0;
      if (is_private && number == id)
        continue;
      foreach (private_events[index][e])
        if (settled_at(private_events[index][e], core, at))
          waiting = 1;
      if (!waiting || private_settle[index] > at || !private_now[index][8])
        continue;
      order_compared = order_compared + 1;
      if (better(int'(private_now[index][6:0]), 1, number, priority_value, is_private, id))
        report($sformatf("core %0d: ACTIVATE of %s %0d at priority %0d passed over private %0d at priority %0d",
                         core, is_private ? "private" : "shared", id, priority_value, number,
                         private_now[index][6:0]));
    end
  endfunction

  task automatic activate(input int slice, input logic [63:0] flit);
    int core;
    int id;
    int priority_value;
    bit group;
    bit is_private;
    int allowed;
    int found;

    core           = slice * 16 + int'(flit[59:56]);
    is_private     = flit[55];
    id             = flit_id(flit);
    priority_value = int'(flit[43:37]);
    group          = flit[36];

    if (flit[63:60] != FLIT_ACTIVATE) begin
      report($sformatf("slice %0d sent flit %016h of type %0d", slice, flit, flit[63:60]));
      return;
    end
    if (flit[35:0] != 0 || (is_private && flit[54:49] != 0))
      report($sformatf("slice %0d: ACTIVATE %016h has unused bits set", slice, flit));
    if (functional_off)
      report($sformatf("slice %0d: ACTIVATE %016h while BIST holds the slices", slice, flit));

    // running priority and delivery queue
    allowed = allowed_running(core, cycle);
    if (priority_value >= allowed)
      report($sformatf("core %0d: ACTIVATE of %0d at priority %0d, running priority %0d",
                       core, id, priority_value, allowed));
    foreach (delivery[core][k])
      if (priority_value >= delivery[core][k].priority_value)
        report($sformatf("core %0d: ACTIVATE of %0d at priority %0d behind unacknowledged %0d at %0d",
                         core, id, priority_value, delivery[core][k].id,
                         delivery[core][k].priority_value));
    foreach (delivery[core][k])
      if (delivery[core][k].id == id && delivery[core][k].is_private == is_private)
        report($sformatf("core %0d: ACTIVATE of %s %0d while its ACTIVATE of cycle %0d is unacknowledged", core,
                         is_private ? "private" : "shared", id, delivery[core][k].cycle));
    if (delivery[core].size() >= irqd_slice_pkg::DELIVERY_DEPTH)
      report($sformatf("core %0d: ACTIVATE with %0d activations unacknowledged", core,
                       delivery[core].size()));

    if (order_check_on)
      check_order(core, cycle, priority_value, is_private, id);

    if (is_private) begin
      int index;
      bit agrees;
      index   = core * 32 + id;
      found   = -1;
      foreach (private_events[index][k])
        if (found < 0 && private_events[index][k].start <= cycle && cycle <= private_events[index][k].expire)
          found = k;
      if (found < 0)
        report($sformatf("core %0d: ACTIVATE of private %0d that is not pending", core, id));
      else begin
        private_events[index].delete(found);
        for (int k = private_events[index].size() - 1; k >= 0; k--)
          if (private_events[index][k].settle <= cycle)
            private_events[index].delete(k);
          else
            private_events[index][k].certain = 0;
      end
      agrees = private_now[index][8] && private_now[index][6:0] == priority_value &&
                private_now[index][7] == group;
      if (!agrees && cycle < private_settle[index])
        agrees = private_previous[index][8] && private_previous[index][6:0] == priority_value &&
                  private_previous[index][7] == group;
      if (!agrees)
        report($sformatf("core %0d: ACTIVATE of private %0d at priority %0d group %0d, entry is %03h",
                         core, id, priority_value, group, private_now[index]));
      private_last_change[index] = cycle;
      private_in_flight[index]   = private_in_flight[index] + 1;
      private_activations        = private_activations + 1;
    end
    else begin
      bit agrees;
      prune_shared(id);
      found = -1;
      foreach (shared_events[id][k])
        if (found < 0 && shared_events[id][k].start <= cycle && cycle <= shared_events[id][k].expire &&
            at_core(shared_events[id][k], core, cycle))
          found = k;
      if (found < 0)
        report($sformatf("core %0d: ACTIVATE of shared %0d with no SET pending there", core, id));
      else begin
        event_t item;
        item = shared_events[id][found];
        if (item.source == SOURCE_MESSAGE) begin
          if (cycle - item.start < message_latency_min)
            message_latency_min = cycle - item.start;
          if (cycle - item.start > message_latency_max)
            message_latency_max = cycle - item.start;
        end
        // A SET that has not settled may merge into this activation or pend
        // the ID again (Ports and registers 8.3)
        shared_events[id].delete(found);
        for (int k = shared_events[id].size() - 1; k >= 0; k--)
          if (shared_events[id][k].settle <= cycle)
            shared_events[id].delete(k);
          else
            shared_events[id][k].certain = 0;
      end
      agrees = config_now[id][8] && config_now[id][6:0] == priority_value && config_now[id][7] == group;
      if (!agrees && cycle < config_settle[id])
        agrees = config_previous[id][8] && config_previous[id][6:0] == priority_value &&
                  config_previous[id][7] == group;
      if (!agrees)
        report($sformatf("core %0d: ACTIVATE of shared %0d at priority %0d group %0d, CONFIG is %04h",
                         core, id, priority_value, group, config_now[id]));
      last_change[id] = cycle;
      in_flight[id]   = in_flight[id] + 1;
      activations     = activations + 1;
    end

    begin
      record_t record;
      record.cycle          = cycle;
      record.core           = core;
      record.id             = id;
      record.is_private     = is_private;
      record.priority_value = priority_value;
      activation_log.push_back(record);
      if (activation_log.size() > 4096)
        void'(activation_log.pop_front());
    end

    begin
      entry_t entry;
      entry.id             = id;
      entry.is_private     = is_private;
      entry.priority_value = priority_value;
      entry.cycle          = cycle;
      delivery[core].push_back(entry);
    end
  endtask

  // Flits from the clusters, seen where they enter the slices
  task automatic cluster_flit(input int slice, input logic [63:0] flit);
    int core;
    int id;
    bit is_private;
    int index;
    core       = slice * 16 + int'(flit[59:56]);
    is_private = flit[55];
    id         = flit_id(flit);
    index      = core * 32 + (id & 31);

    case (flit[63:60])
      FLIT_ACKNOWLEDGE: begin
        int found;
        found = -1;
        foreach (delivery[core][k])
          if (found < 0 && delivery[core][k].id == id && delivery[core][k].is_private == is_private)
            found = k;
        set_running(core, int'(flit[43:37]));
        if (found >= 0) begin
          delivery[core].delete(found);
          if (is_private) begin
            private_active_count[index]      = private_active_count[index] + 1;
            private_acknowledge_cycle[index] = cycle;
          end
          else begin
            active_count[id]      = active_count[id] + 1;
            acknowledge_cycle[id] = cycle;
          end
        end
      end

      FLIT_END: begin
        set_running(core, int'(flit[43:37]));
        if (is_private) begin
          if (private_active_count[index] > 0)
            private_active_count[index] = private_active_count[index] - 1;
          if (private_in_flight[index] > 0)
            private_in_flight[index] = private_in_flight[index] - 1;
          private_end_cycle[index] = cycle;
        end
        else begin
          if (active_count[id] > 0)
            active_count[id] = active_count[id] - 1;
          if (in_flight[id] > 0)
            in_flight[id] = in_flight[id] - 1;
          end_cycle[id]   = cycle;
          last_change[id] = cycle;
          if (id < 256)
            level_end(id);
        end
      end

      FLIT_PRIVATE_SET:
        add_private(index, cycle);

      FLIT_PRIVATE_CLEAR:
        clear_private(index, cycle);

      default: ;
    endcase
  endtask

  // A level line still high at END is set again by the line scan. The scan
  // samples the line when ENDED reaches it, so a line that changed within the
  // margin of the END flit may go either way.
  function automatic void level_end(int id);
    bit window;
    bit level;
    bit recent;
    window = cycle < config_settle[id] && config_previous[id][9] != config_now[id][9];
    level  = config_now[id][9];
    recent = cycle - line_change[id] < latency_wired;
    if (!level && !window)
      return;
    if (line_state[id] && level && !window && !recent)
      add_shared(id, cycle, cycle + latency_end + settle_window, 1, SOURCE_END, 0);
    else if (line_state[id] || recent)
      add_shared(id, cycle, cycle + latency_end + settle_window, 0, SOURCE_END, 0);
  endfunction

  // ==========================================================================
  // Messages and lines
  // ==========================================================================
  function automatic void message_accepted(logic [63:0] data, bit doubtful);
    logic [31:0] device_id;
    logic [31:0] event_id;
    int          index;
    bit          hit_now;
    bit          hit_previous;
    bit          window;
    device_id = data[63:32];
    event_id  = data[31:0];
    index     = {device_id[3:0], event_id[4:0]};
    hit_now      = translation_now[index][31] && translation_now[index][19:0] == device_id[23:4] &&
                   device_id[31:24] == 0 && event_id[31:5] == 0;
    hit_previous = translation_previous[index][31] &&
                   translation_previous[index][19:0] == device_id[23:4] &&
                   device_id[31:24] == 0 && event_id[31:5] == 0;
    window = cycle < translation_settle[index] &&
             (hit_now != hit_previous || translation_now[index] != translation_previous[index]);
    messages_accepted = messages_accepted + 1;

    if (hit_now)
      add_shared(int'(translation_now[index][30:20]), cycle,
                 cycle + latency_message + settle_window, !window && !doubtful, SOURCE_MESSAGE, 0);
    if (window && hit_previous)
      add_shared(int'(translation_previous[index][30:20]), cycle,
                 cycle + latency_message + settle_window, 0, SOURCE_MESSAGE, 0);
    if (!hit_now && !window && !doubtful)
      reject_certain.push_back(cycle);
    else if (!hit_now || (window && !hit_previous))
      reject_maybe.push_back(cycle);
  endfunction

  // A rejected message counts once it has crossed and been translated
  function automatic int rejects_counted(bit upper, int at);
    int count;
    count = 0;
    foreach (reject_certain[k])
      if (upper ? reject_certain[k] <= at : reject_certain[k] <= at - latency_message)
        count = count + 1;
    if (upper)
      foreach (reject_maybe[k])
        if (reject_maybe[k] <= at)
          count = count + 1;
    return count > 16'hFFFF ? 16'hFFFF : count;
  endfunction

  // A message still in the FIFO when a reset is asserted is lost, and one
  // that has left it is not (Ports and registers 3.1)
  function automatic void fabric_side_reset();
    for (int id = 0; id < 2048; id++)
      foreach (shared_events[id][k])
        if (shared_events[id][k].source == SOURCE_MESSAGE || shared_events[id][k].source == SOURCE_REGISTER)
          shared_events[id][k].certain = 0;
  endfunction

  always @(wired_irq) begin
    for (int line = 0; line < 256; line++) begin
      if (wired_irq[line] !== line_state[line]) begin
        if (checking && !main_in_reset)
          line_event(line, wired_irq[line]);
        line_state[line]  = wired_irq[line];
        line_change[line] = cycle;
      end
    end
  end

  // Every rise is sent, since the scan keeps both edges of a short pulse and
  // sends the one against the present level first. Only a rise that meets a
  // CONFIG write of its ID may use either entry (Ports and registers 8.3).
  function automatic void line_event(int line, bit value);
    bit window;
    bit level;
    window = cycle < config_settle[line];
    level  = config_now[line][9];
    if (value)
      add_shared(line, cycle, cycle + latency_wired + settle_window, !window, SOURCE_WIRED, 0);
    else if (level || (window && config_previous[line][9]))
      clear_shared(line, cycle, cycle + latency_wired + settle_window, 0);
  endfunction

  // ==========================================================================
  // Register accesses
  // ==========================================================================
  function automatic bit main_domain(region_t region);
    return region != REGION_ILLEGAL && region != REGION_STATUS;
  endfunction

  function automatic void begin_write();
    int id;
    case (access_region)
      REGION_TRANSLATION: begin
        translation_previous[access_index] = translation_now[access_index];
        translation_now[access_index]      = access_wdata;
        translation_settle[access_index]   = NEVER;
      end

      REGION_CONFIG: begin
        id = access_index;
        config_previous[id] = config_now[id];
        config_now[id]      = access_wdata[15:0];
        config_settle[id]   = NEVER;
        if (config_target(config_previous[id]) != config_target(config_now[id]) &&
            !config_uncorrectable[id]) begin
          foreach (shared_events[id][k]) begin
            shared_events[id][k].alt_core  = shared_events[id][k].core;
            shared_events[id][k].core      = config_target(config_now[id]);
            shared_events[id][k].alt_until = NEVER;
          end
          note_core(config_target(config_now[id]), id);
        end
        if (config_uncorrectable[id])
          active_count[id] = 0;
        config_uncorrectable[id] = 0;
        last_change[id]          = cycle;
      end

      REGION_PRIVATE: begin
        private_previous[access_index]    = private_now[access_index];
        private_now[access_index]         = access_wdata[8:0];
        private_settle[access_index]      = NEVER;
        private_last_change[access_index] = cycle;
      end

      REGION_SET_PENDING:
        add_shared(int'(access_wdata[10:0]), cycle, NEVER, 1, SOURCE_REGISTER, access_tag);

      REGION_CLEAR_PENDING:
        clear_shared(int'(access_wdata[10:0]), cycle, NEVER, access_tag);

      default: ;
    endcase
  endfunction

  function automatic void end_write(bit okay, bit abandoned);
    int id;
    int settle;
    settle = abandoned ? NEVER : cycle + latency_register + settle_window;
    case (access_region)
      REGION_TRANSLATION: begin
        if (!okay && !abandoned)
          translation_now[access_index] = translation_previous[access_index];
        translation_settle[access_index] = abandoned ? NEVER : cycle;
      end

      REGION_CONFIG: begin
        id = access_index;
        if (!okay && !abandoned) begin
          config_now[id] = config_previous[id];
          foreach (shared_events[id][k])
            if (shared_events[id][k].alt_core >= 0) begin
              shared_events[id][k].core     = shared_events[id][k].alt_core;
              shared_events[id][k].alt_core = -1;
            end
        end
        // a retarget needs CLEAR, CLEARED and SET in turn
        config_settle[id]    = abandoned ? NEVER : settle + latency_register;
        config_write_end[id] = abandoned ? NEVER : cycle;
        foreach (shared_events[id][k])
          if (shared_events[id][k].alt_until > config_settle[id])
            shared_events[id][k].alt_until = config_settle[id];
        last_change[id] = cycle;
      end

      REGION_PRIVATE: begin
        if (!okay && !abandoned)
          private_now[access_index] = private_previous[access_index];
        private_settle[access_index]      = settle;
        private_write_end[access_index]   = abandoned ? NEVER : cycle;
        private_last_change[access_index] = cycle;
      end

      REGION_SET_PENDING: begin
        id = int'(access_wdata[10:0]);
        for (int k = shared_events[id].size() - 1; k >= 0; k--)
          if (shared_events[id][k].tag == access_tag) begin
            if (abandoned)
              shared_events[id][k].certain = 0;
            else if (okay)
              shared_events[id][k].settle = settle;
            else
              shared_events[id].delete(k);
          end
      end

      REGION_CLEAR_PENDING: begin
        id = int'(access_wdata[10:0]);
        foreach (shared_events[id][k])
          if (shared_events[id][k].tag == access_tag && okay)
            shared_events[id][k].expire = settle;
      end

      REGION_REJECT_COUNT: begin
        if (okay) begin
          for (int k = reject_certain.size() - 1; k >= 0; k--)
            if (reject_certain[k] <= access_start - latency_message)
              reject_certain.delete(k);
            else begin
              reject_maybe.push_back(reject_certain[k]);
              reject_certain.delete(k);
            end
          for (int k = reject_maybe.size() - 1; k >= 0; k--)
            if (reject_maybe[k] <= access_start - latency_message)
              reject_maybe.delete(k);
        end
      end

      default: ;
    endcase
  endfunction

  // 1 pending, 0 not pending, -1 not known at this read
  function automatic int shared_pending_state(int id, int core, int at);
    int state;
    if (last_change[id] > at - read_margin || config_settle[id] > at)
      return -1;
    state = 0;
    foreach (shared_events[id][k]) begin
      event_t item;
      item = shared_events[id][k];
      if (item.expire != NEVER && item.expire < at)
        continue;
      if (!at_core(item, core, at))
        continue;
      if ((item.alt_core >= 0 && at < item.alt_until) || item.expire != NEVER || !item.certain ||
          item.settle > at || item.core != core)
        return -1;
      state = 1;
    end
    return state;
  endfunction

  function automatic int private_pending_state(int index, int at);
    int state;
    if (private_last_change[index] > at - read_margin)
      return -1;
    state = 0;
    foreach (private_events[index][k]) begin
      event_t item;
      item = private_events[index][k];
      if (item.expire != NEVER && item.expire < at)
        continue;
      if (item.expire != NEVER || !item.certain || item.settle > at)
        return -1;
      state = 1;
    end
    return state;
  endfunction

  function automatic int shared_active_state(int id, int at);
    if (active_count[id] == 1 && acknowledge_cycle[id] <= at - active_margin)
      return 1;
    if (active_count[id] == 0 && acknowledge_cycle[id] <= at - active_margin &&
        end_cycle[id] <= at - active_margin)
      return 0;
    return -1;
  endfunction

  function automatic int private_active_state(int index, int at);
    if (private_active_count[index] == 1 && private_acknowledge_cycle[index] <= at - active_margin)
      return 1;
    if (private_active_count[index] == 0 && private_acknowledge_cycle[index] <= at - active_margin &&
        private_end_cycle[index] <= at - active_margin)
      return 0;
    return -1;
  endfunction

  task automatic check_read(input logic [31:0] data);
    int at;
    at = access_start;
    case (access_region)
      REGION_REJECT_COUNT: begin
        int low;
        int high;
        low  = rejects_counted(0, at);
        high = rejects_counted(1, cycle);
        if (data[31:16] != 0 || int'(data[15:0]) < low || int'(data[15:0]) > high)
          report($sformatf("REJECT_COUNT read %0d, expected %0d to %0d", data, low, high));
      end

      REGION_TRANSLATION: begin
        if (data != translation_now[access_index] &&
            !(at <= translation_settle[access_index] && data == translation_previous[access_index]))
          report($sformatf("TRANSLATION[%0d] read %08h, expected %08h", access_index, data,
                           translation_now[access_index]));
      end

      REGION_CONFIG: begin
        int id;
        int active;
        id = access_index;
        if (data[31:17] != 0 ||
            (data[15:0] != config_now[id] && !(at <= config_write_end[id] && data[15:0] == config_previous[id])))
          report($sformatf("CONFIG[%0d] read %08h, expected %04h", id, data, config_now[id]));
        active = shared_active_state(id, at);
        if (active >= 0)
          active_known[active] = active_known[active] + 1;
        if (active >= 0 && data[16] != active[0])
          report($sformatf("CONFIG[%0d] read active %0d, expected %0d", id, data[16], active));
      end

      REGION_PRIVATE: begin
        int core;
        int pending;
        int active;
        core    = access_index / 32;
        pending = private_pending_state(access_index, at);
        active  = private_active_state(access_index, at);
        if (data[31:11] != 0 ||
            (data[8:0] != private_now[access_index] &&
             !(at <= private_write_end[access_index] && data[8:0] == private_previous[access_index])))
          report($sformatf("PRIVATE[%0d] (core %0d, ID %0d) read %08h, expected entry %03h", access_index,
                           core, access_index % 32, data, private_now[access_index]));
        if (pending >= 0)
          private_known[pending] = private_known[pending] + 1;
        if (pending >= 0 && data[9] != pending[0])
          report($sformatf("PRIVATE[%0d] read pending %0d, expected %0d", access_index, data[9], pending));
        if (active >= 0 && data[10] != active[0])
          report($sformatf("PRIVATE[%0d] read active %0d, expected %0d", access_index, data[10], active));
      end

      REGION_PENDING: begin
        int core;
        int group;
        core  = access_index / 64;
        group = access_index % 64;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          int state;
          state = shared_pending_state(group * 32 + bit_index, core, at);
          if (state >= 0)
            pending_known[state] = pending_known[state] + 1;
          if (state >= 0 && data[bit_index] != state[0])
            report($sformatf("PENDING core %0d group %0d read %08h, ID %0d expected %0d", core, group,
                             data, group * 32 + bit_index, state));
        end
      end

      default: ;
    endcase
  endtask

  task automatic complete_access(input bit error_response, input logic [31:0] data);
    bit must_error;
    bit may_error;
    accesses = accesses + 1;

    if (access_region == REGION_ILLEGAL) begin
      if (!error_response)
        report($sformatf("%s of %05h size %0d answered OKAY", access_write ? "write" : "read",
                         access_address, access_size));
      return;
    end

    if (access_region == REGION_STATUS) begin
      if (error_response)
        report("STATUS access answered ERROR");
      else if (!access_write) begin
        if (data[31:4] != 0)
          report($sformatf("STATUS read %08h has reserved bits set", data));
        if (access_init_expect >= 0 && !status_check_off && data[0] != access_init_expect[0])
          report($sformatf("STATUS read %08h, init_done expected %0d", data, access_init_expect));
      end
      return;
    end

    must_error = access_must_error || main_error_expected ||
                 (!access_write && access_region == REGION_CONFIG && config_uncorrectable[access_index]) ||
                 (main_assert_cycle > access_start && main_assert_cycle < cycle - 4);
    may_error  = main_error_allowed || main_in_reset || !main_settled(access_start) ||
                 main_assert_cycle >= access_start - 8;
    if (error_response && !must_error && !may_error)
      report($sformatf("%s of %05h answered ERROR", access_write ? "write" : "read", access_address));
    if (!error_response && must_error)
      report($sformatf("%s of %05h answered OKAY while the main domain is in reset, sweep or BIST",
                       access_write ? "write" : "read", access_address));

    // A read answered just as a main reset arrives carries data from before
    // it, which the swept model no longer holds.
    if (access_write) begin
      if (access_begun)
        end_write(!error_response, 0);
    end
    else if (!error_response && !must_error && main_assert_cycle < access_start)
      check_read(data);
  endtask

  // ==========================================================================
  // Fabric clock: messages and AHB-Lite
  // ==========================================================================
  always @(posedge fabric_clk) begin
    bit either_low;
    either_low = !main_rst_n || !fabric_rst_n;
    fabric_either_edges = either_low ? fabric_either_edges + 1 : 0;
    if (!fabric_rst_n && fabric_own_edges >= 2)
      ready_hold = 0;
    fabric_own_edges    = !fabric_rst_n ? fabric_own_edges + 1 : 0;
    if (fabric_either_edges == 1) begin
      fabric_assert_cycle = cycle;
      if (checking)
        fabric_side_reset();
    end

    if (checking) begin
      // ports held in reset
      if (fabric_either_edges >= 2 && msg_ready)
        report("msg_ready high during reset");
      if (sweep_running() && msg_ready)
        report("msg_ready high before the initialization sweep ended");
      if (fabric_own_edges >= 2 && (!ahb_hreadyout || ahb_hresp))
        report($sformatf("AHB-Lite hreadyout %0d hresp %0d during fabric reset", ahb_hreadyout, ahb_hresp));

      // hreadyout is low for exactly five cycles from the release
      if (fabric_rst_n && ready_hold >= 0) begin
        if (!ahb_hreadyout)
          ready_hold = ready_hold + 1;
        else begin
          if (ready_hold != FABRIC_RELEASE_CYCLES)
            report($sformatf("ahb_hreadyout low for %0d cycles after fabric reset, expected %0d", ready_hold,
                             FABRIC_RELEASE_CYCLES));
          ready_hold = -1;
        end
      end

      // messages
      if (msg_valid && !msg_ready && fabric_either_edges == 0)
        ready_low_offered = ready_low_offered + 1;
      if (msg_valid && msg_ready && fabric_either_edges < 2)
        message_accepted(msg_data, fabric_either_edges == 1 || cycle - main_assert_cycle < 4);

      // AHB-Lite data phase
      if (!fabric_rst_n) begin
        if (access_active && access_begun && access_write)
          end_write(0, 1);
        access_active = 0;
      end
      else begin
        if (access_active) begin
          if (access_first) begin
            access_first = 0;
            access_wdata = ahb_hwdata;
            access_tag   = next_tag;
            next_tag     = next_tag + 1;
            access_begun = access_write && main_domain(access_region) && !access_must_error &&
                           !main_error_expected;
            if (access_begun)
              begin_write();
          end
          if (ahb_hreadyout) begin
            if (ahb_hresp && !access_error_first)
              report("ERROR response without its first wait cycle");
            access_active = 0;
            complete_access(ahb_hresp, ahb_hrdata);
          end
          else if (ahb_hresp) begin
            if (access_error_first)
              report("ERROR response longer than two cycles");
            access_error_first = 1;
          end
          else if (access_error_first)
            report("ERROR response ended without hreadyout");
        end

        // address phase
        if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
          access_active      = 1;
          access_first       = 1;
          access_write       = ahb_hwrite;
          access_address     = ahb_haddr;
          access_size        = ahb_hsize;
          access_region      = region_of(ahb_haddr, ahb_hsize);
          access_index       = index_of(ahb_haddr, access_region);
          access_start       = cycle;
          access_error_first = 0;
          access_begun       = 0;
          access_must_error  = (main_in_reset && cycle - main_assert_cycle >= 4) || sweep_running();
          if ((main_in_reset && cycle - main_assert_cycle >= 16) ||
              (!main_in_reset && cycle < main_release_cycle + SWEEP_CYCLES - 40))
            access_init_expect = 0;
          else if (main_settled(cycle - 16))
            access_init_expect = 1;
          else
            access_init_expect = -1;
        end
      end
    end
  end

  // ==========================================================================
  // Main clock: resets and the cluster links
  // ==========================================================================
  // The slice registers its reset input, so its ports are judged from the
  // third edge after main_rst_n is asserted.
  always @(posedge main_clk) begin
    cycle = cycle + 1;
    if (!main_rst_n) begin
      main_reset_edges = main_reset_edges + 1;
      if (main_reset_edges == 1) begin
        early_credit      = '0;
        main_in_reset     = 1;
        main_assert_cycle = cycle;
        reset_model(1);
      end
    end
    else begin
      if (main_in_reset)
        main_release_cycle = cycle;
      main_in_reset    = 0;
      main_reset_edges = 0;
    end

    if (checking) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (rx_credit[slice] && (main_reset_edges >= 3 || sweep_running()) && !early_credit[slice]) begin
          report($sformatf("cluster%0d_rx_credit during reset or the initialization sweep", slice));
          early_credit[slice] = 1;
        end
        if (tx_valid[slice] && main_reset_edges >= 3)
          report($sformatf("cluster%0d_tx_valid during reset", slice));
      end
      if (main_reset_edges == 0) begin
        for (int slice = 0; slice < 4; slice++)
          if (tx_valid[slice])
            activate(slice, tx_data[slice]);
        for (int slice = 0; slice < 4; slice++)
          if (rx_valid[slice])
            cluster_flit(slice, rx_data[slice]);
      end
    end
  end

  // ==========================================================================
  // Test interface
  // ==========================================================================
  function automatic bit shared_idle(int id);
    if (in_flight[id] > 0 || config_settle[id] > cycle)
      return 0;
    if (cycle - last_change[id] < idle_quiet || cycle - end_cycle[id] < idle_quiet ||
        cycle - acknowledge_cycle[id] < idle_quiet)
      return 0;
    foreach (shared_events[id][k])
      if (shared_events[id][k].certain || cycle - shared_events[id][k].start < 2000)
        return 0;
    return 1;
  endfunction

  // No SET of the ID is outstanding; an earlier activation may still be
  // unacknowledged, since a SET after its ACTIVATE pends the ID again
  function automatic bit shared_unset(int id);
    return shared_events[id].size() == 0 && config_settle[id] <= cycle;
  endfunction

  function automatic bit private_idle(int index);
    if (private_in_flight[index] > 0 || private_settle[index] > cycle)
      return 0;
    if (cycle - private_last_change[index] < idle_quiet || cycle - private_end_cycle[index] < idle_quiet)
      return 0;
    foreach (private_events[index][k])
      if (private_events[index][k].certain || cycle - private_events[index][k].start < 2000)
        return 0;
    return 1;
  endfunction

  function automatic bit shared_waiting(int id);
    foreach (shared_events[id][k])
      if (shared_events[id][k].certain)
        return 1;
    return 0;
  endfunction

  // Interrupts whose register read-back is known, for tests to probe
  function automatic int some_waiting(input int first);
    for (int step = 0; step < 2048; step++) begin
      int id;
      id = (first + step) % 2048;
      foreach (shared_events[id][k])
        if (settled_at(shared_events[id][k], shared_events[id][k].core, cycle - read_margin) &&
            last_change[id] < cycle - read_margin)
          return id;
    end
    return -1;
  endfunction

  function automatic int some_active(input int first);
    for (int step = 0; step < 2048; step++) begin
      int id;
      id = (first + step) % 2048;
      if (active_count[id] == 1 && acknowledge_cycle[id] < cycle - active_margin)
        return id;
    end
    return -1;
  endfunction

  function automatic int some_private_waiting(input int first);
    for (int step = 0; step < PRIVATE_ENTRIES; step++) begin
      int index;
      index = (first + step) % PRIVATE_ENTRIES;
      foreach (private_events[index][k])
        if (settled_at(private_events[index][k], index / 32, cycle - read_margin) &&
            private_last_change[index] < cycle - read_margin)
          return index;
    end
    return -1;
  endfunction

  // Deliveries still owed: certain events of enabled interrupts
  function automatic int owed(bit show);
    int count;
    count = 0;
    for (int id = 0; id < 2048; id++) begin
      prune_shared(id);
      foreach (shared_events[id][k])
        if (shared_events[id][k].certain && config_now[id][8] && config_settle[id] <= cycle &&
            shared_events[id][k].settle <= cycle) begin
          count = count + 1;
          if (show)
            report($sformatf("shared %0d set at cycle %0d for core %0d was never delivered", id,
                             shared_events[id][k].start, shared_events[id][k].core));
        end
      count = count + in_flight[id];
    end
    for (int index = 0; index < PRIVATE_ENTRIES; index++) begin
      foreach (private_events[index][k])
        if (private_events[index][k].certain && private_now[index][8] && private_settle[index] <= cycle &&
            private_events[index][k].settle <= cycle) begin
          count = count + 1;
          if (show)
            report($sformatf("private %0d of core %0d set at cycle %0d was never delivered", index % 32,
                             index / 32, private_events[index][k].start));
        end
      count = count + private_in_flight[index];
    end
    return count;
  endfunction

  function automatic int delivered_undone();
    int count;
    count = 0;
    for (int core = 0; core < CORES; core++)
      count = count + delivery[core].size();
    return count;
  endfunction

  // Shared activations of one ID since a cycle, and where the last went
  function automatic int activations_of(int id, int since);
    int count;
    count = 0;
    foreach (activation_log[k])
      if (!activation_log[k].is_private && activation_log[k].id == id && activation_log[k].cycle >= since)
        count = count + 1;
    return count;
  endfunction

  function automatic int activations_at(int core, int since);
    int count;
    count = 0;
    foreach (activation_log[k])
      if (activation_log[k].core == core && activation_log[k].cycle >= since)
        count = count + 1;
    return count;
  endfunction

  function automatic record_t last_activation(int id);
    record_t record;
    record.cycle = -NEVER;
    record.core  = -1;
    foreach (activation_log[k])
      if (!activation_log[k].is_private && activation_log[k].id == id)
        record = activation_log[k];
    return record;
  endfunction

  // The line synchronizers restart with every line recorded low, so a line
  // that is high when the sweep ends is sent as a rise.
  function automatic void lines_restart();
    for (int line = 0; line < 256; line++)
      if (line_state[line])
        add_shared(line, cycle, cycle + latency_wired + settle_window, 1, SOURCE_WIRED, 0);
  endfunction

  function automatic void bist_begin();
    functional_off = 1;
    reset_model(0);
  endfunction

  function automatic void bist_end();
    functional_off = 0;
  endfunction

endmodule
