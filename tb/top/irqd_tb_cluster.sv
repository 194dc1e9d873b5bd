// ============================================================================
// irqd_tb_cluster.sv : core cluster model on one slice link
// ============================================================================

module irqd_tb_cluster #(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_valid,
  input  logic [63:0] tx_data,
  output logic        tx_credit,
  output logic        rx_valid,
  output logic [63:0] rx_data,
  input  logic        rx_credit
);

  import irqd_pkg::*;
  import irqd_tb_pkg::*;

  localparam int TX_CREDITS = 6;

  typedef struct {
    int  id;
    bit  is_private;
    int  priority_value;
    int  due;
  } waiting_t;

  typedef struct {
    int  id;
    bit  is_private;
    int  priority_value;
    int  saved_running;
    int  due;
  } active_t;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  int acknowledge_delay = 4;
  int end_delay [16];
  bit acknowledge_hold [16];
  bit end_hold [16];
  bit credit_hold = 0;
  bit quiet       = 0;

  // --------------------------------------------------------------------------
  // Link and core state
  // --------------------------------------------------------------------------
  int          cycle          = 0;
  int          errors         = 0;
  int          rx_credits     = 0;
  int          tx_outstanding = 0;
  int          credit_due     = 0;
  bit          linked         = 0;
  int          link_cycle     = 0;
  int          received       = 0;
  int          running [16];
  waiting_t    waiting [16][$];
  active_t     active [16][$];
  logic [63:0] outgoing [$];

  initial begin
    tx_credit = 1'b0;
    rx_valid  = 1'b0;
    rx_data   = '0;
    for (int core = 0; core < 16; core++) begin
      end_delay[core]        = 16;
      acknowledge_hold[core] = 0;
      end_hold[core]         = 0;
      running[core]          = 127;
    end
  end

  function automatic void report(input string text);
    $display("ERROR %0t cluster%0d: %s", $realtime, SLICE, text);
    errors = errors + 1;
  endfunction

  task automatic clear_state();
    rx_credits     = 0;
    tx_outstanding = 0;
    credit_due     = 0;
    linked         = 0;
    outgoing.delete();
    for (int core = 0; core < 16; core++) begin
      waiting[core].delete();
      active[core].delete();
      running[core] = 127;
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      clear_state();
      tx_credit <= 1'b0;
      rx_valid  <= 1'b0;
    end
    else begin
      // receive credits; the first one after reset shows the slice is ready
      if (rx_credit) begin
        rx_credits = rx_credits + 1;
        if (rx_credits > CLUSTER_RX_DEPTH)
          report($sformatf("%0d receive credits held, buffer has %0d", rx_credits, CLUSTER_RX_DEPTH));
        if (!linked) begin
          linked     = 1;
          link_cycle = cycle;
          credit_due = credit_due + TX_CREDITS;
        end
      end

      // flits from the slice
      if (tx_valid) begin
        received = received + 1;
        if (tx_outstanding == 0)
          report($sformatf("flit %016h sent without a credit", tx_data));
        else
          tx_outstanding = tx_outstanding - 1;
        credit_due = credit_due + 1;
        if (tx_data[63:60] == FLIT_ACTIVATE) begin
          waiting_t item;
          item.id             = flit_id(tx_data);
          item.is_private     = tx_data[55];
          item.priority_value = int'(tx_data[43:37]);
          item.due            = cycle + acknowledge_delay;
          waiting[tx_data[59:56]].push_back(item);
        end
      end

      // transmit credits
      if (credit_due > 0 && !credit_hold) begin
        tx_credit     <= 1'b1;
        credit_due     = credit_due - 1;
        tx_outstanding = tx_outstanding + 1;
      end
      else
        tx_credit <= 1'b0;

      // acknowledge and end, most recent activation ended first
      for (int core = 0; core < 16; core++) begin
        if (!acknowledge_hold[core] && waiting[core].size() > 0 && waiting[core][0].due <= cycle) begin
          waiting_t item;
          active_t  entry;
          item                 = waiting[core].pop_front();
          entry.id             = item.id;
          entry.is_private     = item.is_private;
          entry.priority_value = item.priority_value;
          entry.saved_running  = running[core];
          entry.due            = cycle + end_delay[core];
          running[core]        = item.priority_value;
          active[core].push_back(entry);
          outgoing.push_back(make_flit(FLIT_ACKNOWLEDGE, core, item.is_private, item.id,
                                       item.priority_value));
        end
        if (!end_hold[core] && active[core].size() > 0 && active[core][$].due <= cycle) begin
          active_t entry;
          entry         = active[core].pop_back();
          running[core] = entry.saved_running;
          outgoing.push_back(make_flit(FLIT_END, core, entry.is_private, entry.id,
                                       entry.saved_running));
        end
      end

      // flits to the slice
      if (outgoing.size() > 0 && rx_credits > 0 && !quiet) begin
        rx_valid  <= 1'b1;
        rx_data   <= outgoing.pop_front();
        rx_credits = rx_credits - 1;
      end
      else
        rx_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Test interface
  // --------------------------------------------------------------------------
  task automatic send(input logic [63:0] flit);
    outgoing.push_back(flit);
  endtask

  function automatic bit idle();
    if (outgoing.size() > 0)
      return 0;
    for (int core = 0; core < 16; core++)
      if (waiting[core].size() > 0 || active[core].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic int held(input int core);
    return waiting[core].size() + active[core].size();
  endfunction

  task automatic release_all();
    credit_hold = 0;
    for (int core = 0; core < 16; core++) begin
      acknowledge_hold[core] = 0;
      end_hold[core]         = 0;
    end
  endtask

  task automatic set_end_delay(input int delay);
    for (int core = 0; core < 16; core++)
      end_delay[core] = delay;
  endtask

endmodule
