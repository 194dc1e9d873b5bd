// ============================================================================
// irqd_slice_transmit.sv : ACTIVATE arbitration and cluster transmit port
// ============================================================================

module irqd_slice_transmit
  import irqd_pkg::*;
  import irqd_slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   clear,

  // Per-core requests
  input  candidate_t [CORES-1:0] direct,
  input  candidate_t [CORES-1:0] winner,
  input  logic [CORES-1:0]       winner_request,
  input  logic [CORES-1:0]       queue_added,
  input  logic                   take_open,

  // Grant
  output logic                   grant_valid,
  output logic [3:0]             grant_core,
  output logic                   grant_direct,
  output candidate_t             grant_entry,

  // Cluster transmit port
  output logic                   cluster_tx_valid,
  output logic [63:0]            cluster_tx_data,
  input  logic                   cluster_tx_credit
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
  // Round robin over the cores
  // --------------------------------------------------------------------------
  // A winner computed before the core's last new queue entry is stale, so it
  // waits one cycle.
  logic [CORES-1:0] request;
  logic             arbiter_valid;
  logic [3:0]       arbiter_index;

  always_comb begin
    for (int c = 0; c < CORES; c++)
      request[c] = direct[c].valid
                || (winner_request[c] && !queue_added[c] && (winner[c].is_private || take_open));
  end

  irqd_slice_round_robin #(
    .WIDTH (CORES)
  ) u_arbiter (
    .clk         (clk),
    .clear       (clear),
    .request     (request),
    .advance     (grant_valid),
    .grant_valid (arbiter_valid),
    .grant_index (arbiter_index)
  );

  assign grant_valid  = !clear && arbiter_valid && credits != 0;
  assign grant_core   = arbiter_index;
  assign grant_direct = direct[arbiter_index].valid;
  assign grant_entry  = grant_direct ? direct[arbiter_index] : winner[arbiter_index];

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
