// ============================================================================
// irqd_slice_transmit.sv : ACTIVATE arbitration and cluster transmit port
// ============================================================================

module irqd_slice_transmit
  import irqd_pkg::*;
  import irqd_slice_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           clear,

  // Direct delivery from issue
  input  logic                           direct_allocate,
  input  logic [3:0]                     direct_core,
  input  candidate_t                     direct_entry,
  output logic                           direct_free,
  output logic                           direct_new,
  output logic [3:0]                     direct_new_core,
  output candidate_t                     direct_new_entry,

  // Per-core requests
  input  candidate_t [CORES-1:0]         winner,
  input  logic [CORES-1:0]               winner_request,
  input  logic [CORES-1:0]               recent_added,
  input  logic                           take_open,
  input  logic [CORES-1:0][QUARTERS-1:0] quarter_mask,

  // Grant
  output logic                           grant_valid,
  output logic [CORES-1:0]               grant_winner,
  input  logic [CORES-1:0]               granted,
  output logic [3:0]                     grant_core,
  output logic                           grant_direct,
  output candidate_t                     grant_entry,

  // Cluster transmit port
  output logic                           cluster_tx_valid,
  output logic [63:0]                    cluster_tx_data,
  input  logic                           cluster_tx_credit
);

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Kept across BIST, since the cluster keeps its own count
  logic       credit_in;
  logic [3:0] credits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      credit_in <= cluster_tx_credit;
      credits   <= credits + 4'(credit_in) - 4'(grant_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Direct delivery register
  // --------------------------------------------------------------------------
  // One direct delivery waits here for its ACTIVATE and goes ahead of every
  // winner, so the register is free again in any cycle with a credit. Its
  // delivery queue entry is written in the cycle after the decision.
  logic       direct_valid;
  logic [3:0] direct_held_core;
  candidate_t direct_held;
  logic       send_direct;

  assign send_direct = !clear && direct_valid && credits != 0;
  assign direct_free = !direct_valid || credits != 0;

  always_ff @(posedge clk) begin
    if (clear)
      direct_new <= 1'b0;
    else
      direct_new <= direct_allocate;
  end

  assign direct_new_core  = direct_held_core;
  assign direct_new_entry = direct_held;

  always_ff @(posedge clk) begin
    if (clear)
      direct_valid <= 1'b0;
    else if (direct_allocate)
      direct_valid <= 1'b1;
    else if (send_direct)
      direct_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (direct_allocate) begin
      direct_held_core <= direct_core;
      direct_held      <= direct_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Round robin over the cores
  // --------------------------------------------------------------------------
  // A winner computed before the core's last new queue entry is stale, so it
  // waits two cycles, and it waits while its own last grant writes an entry.
  // A shared winner whose quarter was masked after the winner was computed
  // waits as well, since a CLEAR of it may have issued.
  logic [CORES-1:0] request;
  logic             arbiter_valid;
  logic [CORES-1:0] arbiter_grant;
  logic [3:0]       arbiter_index;
  candidate_t       granted_winner;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      logic [QUARTERS-1:0] mask_row;
      candidate_t          core_winner;
      mask_row    = quarter_mask[c];
      core_winner = winner[c];
      request[c]  = winner_request[c] && !recent_added[c]
                 && !granted[c]
                 && (core_winner.is_private || (take_open && !mask_row[core_winner.id[10:9]]));
    end
  end

  irqd_slice_round_robin #(
    .WIDTH (CORES)
  ) u_arbiter (
    .clk         (clk),
    .clear       (clear),
    .request     (request),
    .advance     (grant_valid && !send_direct),
    .grant_valid (arbiter_valid),
    .grant       (arbiter_grant),
    .grant_index (arbiter_index)
  );

  always_comb begin
    granted_winner = '0;
    for (int c = 0; c < CORES; c++)
      if (arbiter_grant[c])
        granted_winner = granted_winner | winner[c];
  end

  assign grant_valid  = send_direct || (!clear && arbiter_valid && credits != 0);
  assign grant_direct = send_direct;
  assign grant_winner = (!send_direct && !clear && credits != 0) ? arbiter_grant : '0;
  assign grant_core   = send_direct ? direct_held_core : arbiter_index;
  assign grant_entry  = send_direct ? direct_held : granted_winner;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic [63:0] flit;

  always_comb begin
    flit                                      = '0;
    flit[FLIT_TYPE_LSB +: 4]                  = CLUSTER_ACTIVATE;
    flit[FLIT_CORE_LSB +: 4]                  = grant_core;
    flit[FLIT_PRIVATE_BIT]                    = grant_entry.is_private;
    flit[FLIT_ID_LSB +: 11]                   = grant_entry.id;
    flit[FLIT_PRIORITY_LSB +: PRIORITY_BITS]  = grant_entry.level;
    flit[FLIT_GROUP_BIT]                      = grant_entry.group_bit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cluster_tx_valid <= 1'b0;
      cluster_tx_data  <= '0;
    end else begin
      cluster_tx_valid <= grant_valid;
      cluster_tx_data  <= grant_valid ? flit : 64'd0;
    end
  end

endmodule
