// ============================================================================
// irqd_slice_cluster.sv : core cluster model on the slice link
// ============================================================================

module irqd_slice_cluster
  import irqd_pkg::*;
(
  input  logic        main_clk,
  input  logic        main_rst_n,
  input  longint      cycle,
  input  logic        cluster_tx_valid,
  input  logic [63:0] cluster_tx_data,
  output logic        cluster_tx_credit,
  output logic        cluster_rx_valid,
  output logic [63:0] cluster_rx_data,
  input  logic        cluster_rx_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------
  bit  auto_reply;
  bit  return_credit;
  int  initial_credits;
  int  acknowledge_delay;
  int  end_delay;
  int  reply_level;
  bit  reply_end;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef struct {
    logic [63:0] flit;
    longint      due;
    bit          reply;
  } send_t;

  send_t  outgoing [$];
  longint credit_due [$];
  int     rx_credits;
  int     running [SLICE_CORES];
  int     initial_left;
  bit     credits_started;
  int     activations;
  int     sent_flits;
  longint last_sent;
  longint first_credit;
  longint first_flit;

  // --------------------------------------------------------------------------
  // Requests from the sequencer
  // --------------------------------------------------------------------------
  function automatic logic [63:0] flit_of(int kind, int core, bit private_id, int number, int level);
    logic [63:0] flit = '0;
    flit[63:60] = kind[3:0];
    flit[59:56] = core[3:0];
    flit[55] = private_id;
    if (private_id)
      flit[48:44] = number[4:0];
    else
      flit[54:44] = number[10:0];
    flit[43:37] = level[6:0];
    return flit;
  endfunction

  function automatic void send(logic [63:0] flit);
    outgoing.push_back('{flit, cycle, 0});
  endfunction

  function automatic void give_credits(int count);
    for (int i = 0; i < count; i++)
      credit_due.push_back(cycle);
  endfunction

  function automatic bit idle();
    return outgoing.size() == 0 && credit_due.size() == 0 && initial_left == 0;
  endfunction

  function automatic void clear();
    outgoing.delete();
    credit_due.delete();
    rx_credits = 0;
    initial_left = initial_credits;
    credits_started = 0;
    first_credit = -1;
    first_flit = -1;
    for (int core = 0; core < SLICE_CORES; core++)
      running[core] = PRIORITY_IDLE;
  endfunction

  initial begin
    auto_reply = 0;
    return_credit = 1;
    initial_credits = 4;
    acknowledge_delay = 4;
    end_delay = 16;
    reply_level = -1;
    reply_end = 1;
    activations = 0;
    sent_flits = 0;
    last_sent = -1000;
    clear();
  end

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------
  always @(posedge main_clk) begin
    if (!main_rst_n)
      clear();
    else begin
      if (cluster_rx_credit) begin
        rx_credits++;
        credits_started = 1;
        if (first_credit < 0)
          first_credit = cycle;
      end
      if (cluster_rx_valid) begin
        rx_credits--;
        if (first_flit < 0)
          first_flit = cycle;
      end
      if (cluster_tx_valid) begin
        activations++;
        if (return_credit)
          credit_due.push_back(cycle + 1);
        // A reply level, when set, replaces the interrupt's priority as the
        // acknowledge's running priority.
        if (auto_reply)
          outgoing.push_back('{flit_of(CLUSTER_ACKNOWLEDGE, cluster_tx_data[59:56], cluster_tx_data[55],
                                       cluster_tx_data[55] ? int'(cluster_tx_data[48:44])
                                                           : int'(cluster_tx_data[54:44]),
                                       (reply_level >= 0) ? reply_level : int'(cluster_tx_data[43:37])),
                               cycle + acknowledge_delay, 1});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Driving
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge, so the slice samples them cleanly.
  always @(negedge main_clk) begin : drive_link
    int          pick;
    int          core;
    send_t       item;
    logic [63:0] finish;
    cluster_tx_credit = 0;
    cluster_rx_valid = 0;
    cluster_rx_data = '0;
    if (main_rst_n) begin
      // The first transmit credits wait for the slice's first receive credit.
      if (initial_left > 0 && credits_started) begin
        cluster_tx_credit = 1;
        initial_left--;
      end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        cluster_tx_credit = 1;
        void'(credit_due.pop_front());
      end

      if (rx_credits > 0) begin
        pick = -1;
        foreach (outgoing[i])
          if (pick < 0 && outgoing[i].due <= cycle)
            pick = i;
        if (pick >= 0) begin
          item = outgoing[pick];
          core = item.flit[59:56];
          outgoing.delete(pick);
          cluster_rx_valid = 1;
          cluster_rx_data = item.flit;
          sent_flits++;
          last_sent = cycle;
          // END restores the running priority held before its acknowledge
          if (item.reply && reply_end && item.flit[63:60] == CLUSTER_ACKNOWLEDGE) begin
            finish = item.flit;
            finish[63:60] = CLUSTER_END;
            finish[43:37] = running[core][6:0];
            running[core] = item.flit[43:37];
            outgoing.push_back('{finish, cycle + end_delay, 1});
          end else if (item.flit[63:60] == CLUSTER_END || item.flit[63:60] == CLUSTER_ACKNOWLEDGE)
            running[core] = item.flit[43:37];
        end
      end
    end
  end

endmodule
