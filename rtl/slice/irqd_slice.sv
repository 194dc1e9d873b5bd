// ============================================================================
// irqd_slice.sv : redistributor slice for sixteen cores
// ============================================================================

module irqd_slice
  import irqd_pkg::*;
  import irqd_slice_pkg::*;
(
  input  logic        main_clk,
  input  logic        main_rst_n,

  // Update port
  input  logic        update_valid,
  input  logic [2:0]  update_op,
  input  logic [3:0]  update_core,
  input  logic [10:0] update_id,
  input  logic [15:0] update_data,
  output logic        update_credit,

  // Notify port
  output logic        notify_valid,
  output logic [1:0]  notify_op,
  output logic [31:0] notify_data,
  input  logic        notify_credit,

  // BIST port
  input  logic        bist_valid,
  input  logic [2:0]  bist_op,
  input  logic [1:0]  bist_select,
  input  logic        bist_background,
  output logic        bist_fail,
  output logic        bist_last,

  // Scan
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_enable,
  input  logic        test_mode,

  // Cluster link
  output logic        cluster_tx_valid,
  output logic [63:0] cluster_tx_data,
  input  logic        cluster_tx_credit,
  input  logic        cluster_rx_valid,
  input  logic [63:0] cluster_rx_data,
  output logic        cluster_rx_credit
);

  // --------------------------------------------------------------------------
  // Reset, mode and sweep
  // --------------------------------------------------------------------------
  logic       reset_n;
  logic       bist_mode;
  logic       bist_exit;
  logic       sweep_active;
  logic [7:0] sweep_address;
  logic       sweep_done;
  logic       first_credits;
  logic       clear;

  always_ff @(posedge main_clk)
    reset_n <= main_rst_n;

  // Functional state is held clear in reset, during BIST and during the sweep.
  // The clear is registered so that its wide fan-out has a whole cycle.
  always_ff @(posedge main_clk)
    clear <= !reset_n || bist_mode || sweep_active;

  irqd_slice_sweep u_sweep (
    .clk           (main_clk),
    .reset_n       (reset_n),
    .bist_exit     (bist_exit),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .sweep_done    (sweep_done),
    .first_credits (first_credits)
  );

  // Chains are stitched in the flow
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // BIST sequencer
  // --------------------------------------------------------------------------
  logic [3:0] collar_ce;
  logic       collar_write;
  logic [7:0] collar_address;
  logic       collar_data;
  logic [3:0] collar_compare;
  logic       collar_expect;
  logic [3:0] collar_fail;

  irqd_slice_bist u_bist (
    .clk             (main_clk),
    .reset_n         (reset_n),
    .bist_valid      (bist_valid),
    .bist_op         (bist_op),
    .bist_select     (bist_select),
    .bist_background (bist_background),
    .bist_fail       (bist_fail),
    .bist_last       (bist_last),
    .bist_mode       (bist_mode),
    .bist_exit       (bist_exit),
    .collar_ce       (collar_ce),
    .collar_write    (collar_write),
    .collar_address  (collar_address),
    .collar_data     (collar_data),
    .collar_compare  (collar_compare),
    .collar_expect   (collar_expect),
    .collar_fail     (collar_fail)
  );

  // --------------------------------------------------------------------------
  // Update queue and merge stage
  // --------------------------------------------------------------------------
  update_t merge_first;
  update_t merge_second;
  logic    merge_consume;

  irqd_slice_update_queue u_update_queue (
    .clk           (main_clk),
    .reset_n       (reset_n),
    .clear         (clear),
    .sweep_done    (sweep_done),
    .update_valid  (update_valid),
    .update_op     (update_op),
    .update_core   (update_core),
    .update_id     (update_id),
    .update_data   (update_data),
    .update_credit (update_credit),
    .merge_first   (merge_first),
    .merge_second  (merge_second),
    .merge_consume (merge_consume)
  );

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  candidate_t [CORES-1:0]                  winner;
  logic [CORES-1:0]                        winner_request;
  logic [CORES-1:0]                        queue_added;
  logic [CORES-1:0]                        recent_added;
  logic [CORES-1:0][6:0]                   threshold;
  logic [CORES-1:0]                        direct_room;
  logic [CORES-1:0]                        set_queued;
  logic                                    direct_free;
  quarter_best_t [CORES-1:0][QUARTERS-1:0] quarter_best;
  logic [CORES-1:0][QUARTERS-1:0]          quarter_mask;
  private_best_t [CORES-1:0]               private_best;
  logic [CORES-1:0]                        private_mask;
  logic [CORES-1:0]                        private_block;
  logic [4:0]                              flight_valid;
  logic [4:0]                              flight_block;
  logic [4:0][3:0]                         flight_core;
  logic [4:0][6:0]                         flight_level;
  logic                                    direct_allocate;
  logic [3:0]                              direct_core;
  candidate_t                              direct_entry;
  logic                                    take_issue;
  logic                                    take_open;
  logic                                    pending_take;
  logic [3:0]                              pending_take_core;
  logic [10:0]                             pending_take_id;
  logic [2:0]                              notify_credits;
  logic [1:0]                              notify_reserve;
  logic                                    private_update_ready;
  private_event_t                          private_update;
  slot_t                                   issue_slot;
  logic                                    read_pending;
  logic                                    read_mirror;
  logic [7:0]                              read_pending_address;
  logic [5:0]                              read_mirror_address;
  slot_t                                   update_slot;
  logic                                    issue_update;
  logic                                    grant_valid;
  logic [CORES-1:0]                        grant_winner;
  logic                                    direct_new;
  logic [3:0]                              direct_new_core;
  candidate_t                              direct_new_entry;
  logic [3:0]                              grant_core;
  logic                                    grant_direct;
  candidate_t                              grant_entry;

  assign take_issue = grant_valid && !grant_direct && !grant_entry.is_private;

  // A winner's grant takes effect in the delivery queue, the quarter masks and
  // the private engine one cycle later, from these registers; its ACTIVATE
  // and TAKE do not wait for them.
  logic [CORES-1:0] granted;
  logic             granted_shared;
  logic             granted_private;
  logic [3:0]       granted_core;
  candidate_t       granted_entry;

  always_ff @(posedge main_clk) begin
    if (clear) begin
      granted         <= '0;
      granted_shared  <= 1'b0;
      granted_private <= 1'b0;
    end else begin
      granted         <= grant_winner;
      granted_shared  <= take_issue;
      granted_private <= grant_valid && !grant_direct && grant_entry.is_private;
    end
  end

  always_ff @(posedge main_clk) begin
    granted_core  <= grant_core;
    granted_entry <= grant_entry;
  end

  irqd_slice_issue u_issue (
    .clk                  (main_clk),
    .clear                (clear),
    .merge_first          (merge_first),
    .merge_second         (merge_second),
    .merge_consume        (merge_consume),
    .winner               (winner),
    .threshold            (threshold),
    .direct_room          (direct_room),
    .set_queued           (set_queued),
    .queue_added          (queue_added),
    .direct_free          (direct_free),
    .direct_new           (direct_new),
    .direct_new_core      (direct_new_core),
    .granted              (granted),
    .quarter_mask         (quarter_mask),
    .private_block        (private_block),
    .flight_valid         (flight_valid),
    .flight_block         (flight_block),
    .flight_core          (flight_core),
    .flight_level         (flight_level),
    .direct_allocate      (direct_allocate),
    .direct_core          (direct_core),
    .direct_entry         (direct_entry),
    .take_open            (take_open),
    .take_grant           (take_issue),
    .pending_take         (pending_take),
    .pending_take_core    (pending_take_core),
    .pending_take_id      (pending_take_id),
    .take_core            (grant_core),
    .take_id              (grant_entry.id),
    .notify_credits       (notify_credits),
    .notify_reserve       (notify_reserve),
    .private_ready        (private_update_ready),
    .private_update       (private_update),
    .issue_slot           (issue_slot),
    .read_pending         (read_pending),
    .read_mirror          (read_mirror),
    .read_pending_address (read_pending_address),
    .read_mirror_address  (read_mirror_address),
    .update_slot          (update_slot),
    .issue_update         (issue_update)
  );

  // --------------------------------------------------------------------------
  // Loop SRAMs: slot cycles 0 to 2
  // --------------------------------------------------------------------------
  logic                                 loop_pending_ce;
  logic                                 loop_pending_write;
  logic [7:0]                           loop_pending_address;
  logic [PENDING_WIDTH-1:0]             loop_pending_write_data;
  logic [PENDING_WIDTH-1:0]             pending_read_data;
  logic                                 loop_mirror_ce;
  logic                                 loop_mirror_write;
  logic [5:0]                           loop_mirror_address;
  logic [MIRROR_WIDTH-1:0]              loop_mirror_write_data;
  logic [MIRROR_WIDTH-1:0]              mirror_read_data;
  logic                                 loop_summary_ce;
  logic                                 loop_summary_write;
  logic [5:0]                           loop_summary_address;
  logic [SUMMARY_WIDTH-1:0]             loop_summary_write_data;
  logic [SUMMARY_WIDTH-1:0]             summary_read_data;
  slot_t                                stage1;
  slot_t                                stage2;
  slot_t                                stage3;
  logic                                 word_valid;
  logic [3:0]                           word_core;
  logic [1:0]                           word_quarter;
  summary_entry_t [SUMMARY_ENTRIES-1:0] word_entry;
  notify_t                              slot_notify;

  irqd_slice_loop u_loop (
    .clk                  (main_clk),
    .clear                (clear),
    .issue_slot           (issue_slot),
    .read_pending         (read_pending),
    .read_mirror          (read_mirror),
    .read_pending_address (read_pending_address),
    .read_mirror_address  (read_mirror_address),
    .pending_ce           (loop_pending_ce),
    .pending_write        (loop_pending_write),
    .pending_address      (loop_pending_address),
    .pending_write_data   (loop_pending_write_data),
    .pending_read_data    (pending_read_data),
    .mirror_ce            (loop_mirror_ce),
    .mirror_write         (loop_mirror_write),
    .mirror_address       (loop_mirror_address),
    .mirror_write_data    (loop_mirror_write_data),
    .mirror_read_data     (mirror_read_data),
    .summary_ce           (loop_summary_ce),
    .summary_write        (loop_summary_write),
    .summary_address      (loop_summary_address),
    .summary_write_data   (loop_summary_write_data),
    .summary_read_data    (summary_read_data),
    .stage1               (stage1),
    .stage2               (stage2),
    .stage3               (stage3),
    .word_valid           (word_valid),
    .word_core            (word_core),
    .word_quarter         (word_quarter),
    .word_entry           (word_entry),
    .flight_valid         (flight_valid),
    .flight_block         (flight_block),
    .flight_core          (flight_core),
    .flight_level         (flight_level),
    .notify_push          (slot_notify)
  );

  // --------------------------------------------------------------------------
  // Quarter bests: slot cycles 3 and 4
  // --------------------------------------------------------------------------
  irqd_slice_quarter u_quarter (
    .clk               (main_clk),
    .clear             (clear),
    .test_mode         (test_mode),
    .word_valid        (word_valid),
    .word_core         (word_core),
    .word_quarter      (word_quarter),
    .word_entry        (word_entry),
    .update_issue      (issue_update),
    .update_slot       (update_slot),
    .stage1            (stage1),
    .stage2            (stage2),
    .stage3            (stage3),
    .grant_shared      (granted_shared),
    .pending_take      (pending_take),
    .pending_take_core (pending_take_core),
    .pending_take_id   (pending_take_id),
    .grant_core        (granted_core),
    .grant_id          (granted_entry.id),
    .quarter_best      (quarter_best),
    .quarter_mask      (quarter_mask)
  );

  // --------------------------------------------------------------------------
  // Cores: winner in slot cycle 5, running priority, delivery queue
  // --------------------------------------------------------------------------
  logic             acknowledge_private;
  logic [10:0]      acknowledge_id;
  logic [CORES-1:0] acknowledge_match;
  logic [CORES-1:0] acknowledge_commit;
  logic [CORES-1:0] running_write;
  logic [6:0]       running_level;

  for (genvar c = 0; c < CORES; c++) begin : g_core
    irqd_slice_core u_core (
      .clk                 (main_clk),
      .clear               (clear),
      .test_mode           (test_mode),
      .quarter_best        (quarter_best[c]),
      .quarter_mask        (quarter_mask[c]),
      .private_best        (private_best[c]),
      .private_mask        (private_mask[c]),
      .grant_allocate      (granted[c]),
      .grant_entry         (granted_entry),
      .direct_allocate     (direct_new && direct_new_core == 4'(c)),
      .direct_entry        (direct_new_entry),
      .acknowledge_private (acknowledge_private),
      .acknowledge_id      (acknowledge_id),
      .acknowledge_match   (acknowledge_match[c]),
      .acknowledge_commit  (acknowledge_commit[c]),
      .running_write       (running_write[c]),
      .running_level       (running_level),
      .set_id              (merge_first.id),
      .set_queued          (set_queued[c]),
      .winner              (winner[c]),
      .winner_request      (winner_request[c]),
      .queue_added         (queue_added[c]),
      .recent_added        (recent_added[c]),
      .threshold           (threshold[c]),
      .direct_room         (direct_room[c])
    );
  end

  // --------------------------------------------------------------------------
  // Transmit: slot cycles 6 and 7
  // --------------------------------------------------------------------------
  irqd_slice_transmit u_transmit (
    .clk               (main_clk),
    .reset_n           (reset_n),
    .clear             (clear),
    .direct_allocate   (direct_allocate),
    .direct_core       (direct_core),
    .direct_entry      (direct_entry),
    .direct_free       (direct_free),
    .direct_new        (direct_new),
    .direct_new_core   (direct_new_core),
    .direct_new_entry  (direct_new_entry),
    .winner            (winner),
    .winner_request    (winner_request),
    .recent_added      (recent_added),
    .take_open         (take_open),
    .quarter_mask      (quarter_mask),
    .grant_valid       (grant_valid),
    .grant_winner      (grant_winner),
    .granted           (granted),
    .grant_core        (grant_core),
    .grant_direct      (grant_direct),
    .grant_entry       (grant_entry),
    .cluster_tx_valid  (cluster_tx_valid),
    .cluster_tx_data   (cluster_tx_data),
    .cluster_tx_credit (cluster_tx_credit)
  );

  // --------------------------------------------------------------------------
  // Receive
  // --------------------------------------------------------------------------
  notify_t              receive_notify;
  logic                 receive_notify_ready;
  private_event_t       receive_event;
  private_event_t [4:0] receive_waiting;
  logic                 receive_event_ready;

  irqd_slice_receive u_receive (
    .clk                 (main_clk),
    .reset_n             (reset_n),
    .clear               (clear),
    .first_credits       (first_credits),
    .cluster_rx_valid    (cluster_rx_valid),
    .cluster_rx_data     (cluster_rx_data),
    .cluster_rx_credit   (cluster_rx_credit),
    .acknowledge_private (acknowledge_private),
    .acknowledge_id      (acknowledge_id),
    .acknowledge_match   (acknowledge_match),
    .acknowledge_commit  (acknowledge_commit),
    .running_write       (running_write),
    .running_level       (running_level),
    .notify_push         (receive_notify),
    .notify_ready        (receive_notify_ready),
    .private_event       (receive_event),
    .private_waiting     (receive_waiting),
    .private_ready       (receive_event_ready)
  );

  // --------------------------------------------------------------------------
  // Private engine
  // --------------------------------------------------------------------------
  logic                     engine_private_ce;
  logic                     engine_private_write;
  logic [6:0]               engine_private_address;
  logic [PRIVATE_WIDTH-1:0] engine_private_write_data;
  logic [PRIVATE_WIDTH-1:0] private_read_data;
  notify_t                  private_notify;
  logic                     private_notify_ready;

  irqd_slice_private u_private_engine (
    .clk                (main_clk),
    .clear              (clear),
    .update_event       (private_update),
    .update_ready       (private_update_ready),
    .receive_event      (receive_event),
    .receive_ready      (receive_event_ready),
    .receive_waiting    (receive_waiting),
    .take_request       (granted_private),
    .take_core          (granted_core),
    .take_id            (granted_entry.id[4:0]),
    .private_ce         (engine_private_ce),
    .private_write      (engine_private_write),
    .private_address    (engine_private_address),
    .private_write_data (engine_private_write_data),
    .private_read_data  (private_read_data),
    .private_best       (private_best),
    .winner_mask        (private_mask),
    .private_block      (private_block),
    .notify_push        (private_notify),
    .notify_ready       (private_notify_ready)
  );

  // --------------------------------------------------------------------------
  // Notify
  // --------------------------------------------------------------------------
  irqd_slice_notify u_notify (
    .clk           (main_clk),
    .reset_n       (reset_n),
    .clear         (clear),
    .slot_push     (slot_notify),
    .slot_reserve  (notify_reserve),
    .slot_credits  (notify_credits),
    .receive_push  (receive_notify),
    .receive_ready (receive_notify_ready),
    .private_push  (private_notify),
    .private_ready (private_notify_ready),
    .notify_valid  (notify_valid),
    .notify_op     (notify_op),
    .notify_data   (notify_data),
    .notify_credit (notify_credit)
  );

  // --------------------------------------------------------------------------
  // SRAMs: sweep on the functional side of each collar
  // --------------------------------------------------------------------------
  // The sweep writes nothing while reset is held
  logic sweep_pending;
  logic sweep_mirror;
  logic sweep_private;

  assign sweep_pending = sweep_active && reset_n;
  assign sweep_mirror  = sweep_pending && sweep_address < 8'(MIRROR_WORDS);
  assign sweep_private = sweep_pending && sweep_address < 8'(PRIVATE_DEPTH);

  irqd_sram_pending u_pending (
    .clk          (main_clk),
    .reset_n      (reset_n),
    .ce           (sweep_pending || loop_pending_ce),
    .write        (sweep_pending || loop_pending_write),
    .address      (sweep_active ? sweep_address : loop_pending_address),
    .write_data   (sweep_active ? '0 : loop_pending_write_data),
    .read_data    (pending_read_data),
    .bist_mode    (bist_mode),
    .bist_ce      (collar_ce[0]),
    .bist_write   (collar_write),
    .bist_address (collar_address),
    .bist_data    (collar_data),
    .bist_compare (collar_compare[0]),
    .bist_expect  (collar_expect),
    .bist_fail    (collar_fail[0])
  );

  irqd_sram_mirror u_mirror (
    .clk          (main_clk),
    .reset_n      (reset_n),
    .ce           (sweep_mirror || loop_mirror_ce),
    .write        (sweep_mirror || loop_mirror_write),
    .address      (sweep_active ? sweep_address[5:0] : loop_mirror_address),
    .write_data   (sweep_active ? {GROUP_SIZE{MIRROR_ENTRY_IDLE}} : loop_mirror_write_data),
    .read_data    (mirror_read_data),
    .bist_mode    (bist_mode),
    .bist_ce      (collar_ce[1]),
    .bist_write   (collar_write),
    .bist_address (collar_address[5:0]),
    .bist_data    (collar_data),
    .bist_compare (collar_compare[1]),
    .bist_expect  (collar_expect),
    .bist_fail    (collar_fail[1])
  );

  irqd_sram_summary u_summary (
    .clk          (main_clk),
    .reset_n      (reset_n),
    .ce           (sweep_mirror || loop_summary_ce),
    .write        (sweep_mirror || loop_summary_write),
    .address      (sweep_active ? sweep_address[5:0] : loop_summary_address),
    .write_data   (sweep_active ? '0 : loop_summary_write_data),
    .read_data    (summary_read_data),
    .bist_mode    (bist_mode),
    .bist_ce      (collar_ce[2]),
    .bist_write   (collar_write),
    .bist_address (collar_address[5:0]),
    .bist_data    (collar_data),
    .bist_compare (collar_compare[2]),
    .bist_expect  (collar_expect),
    .bist_fail    (collar_fail[2])
  );

  irqd_sram_private u_private (
    .clk          (main_clk),
    .reset_n      (reset_n),
    .ce           (sweep_private || engine_private_ce),
    .write        (sweep_private || engine_private_write),
    .address      (sweep_active ? sweep_address[6:0] : engine_private_address),
    .write_data   (sweep_active ? {4{PRIVATE_ENTRY_IDLE}} : engine_private_write_data),
    .read_data    (private_read_data),
    .bist_mode    (bist_mode),
    .bist_ce      (collar_ce[3]),
    .bist_write   (collar_write),
    .bist_address (collar_address[6:0]),
    .bist_data    (collar_data),
    .bist_compare (collar_compare[3]),
    .bist_expect  (collar_expect),
    .bist_fail    (collar_fail[3])
  );

endmodule
