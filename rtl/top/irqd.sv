// ============================================================================
// irqd.sv : interrupt distributor top level
// ============================================================================

module irqd
  import irqd_top_pkg::*;
(
  // Clocks and resets
  input  logic         main_clk,
  input  logic         fabric_clk,
  input  logic         main_rst_n,
  input  logic         fabric_rst_n,

  // Wired lines
  input  logic [255:0] wired_irq,

  // Messages
  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic [63:0]  msg_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [17:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Cluster 0
  output logic         cluster0_tx_valid,
  output logic [63:0]  cluster0_tx_data,
  input  logic         cluster0_tx_credit,
  input  logic         cluster0_rx_valid,
  input  logic [63:0]  cluster0_rx_data,
  output logic         cluster0_rx_credit,

  // Cluster 1
  output logic         cluster1_tx_valid,
  output logic [63:0]  cluster1_tx_data,
  input  logic         cluster1_tx_credit,
  input  logic         cluster1_rx_valid,
  input  logic [63:0]  cluster1_rx_data,
  output logic         cluster1_rx_credit,

  // Cluster 2
  output logic         cluster2_tx_valid,
  output logic [63:0]  cluster2_tx_data,
  input  logic         cluster2_tx_credit,
  input  logic         cluster2_rx_valid,
  input  logic [63:0]  cluster2_rx_data,
  output logic         cluster2_rx_credit,

  // Cluster 3
  output logic         cluster3_tx_valid,
  output logic [63:0]  cluster3_tx_data,
  input  logic         cluster3_tx_credit,
  input  logic         cluster3_rx_valid,
  input  logic [63:0]  cluster3_rx_data,
  output logic         cluster3_rx_credit,

  // Test port
  input  logic         test_mode,
  input  logic         test_scan_enable,
  input  logic [39:0]  test_scan_in,
  output logic [39:0]  test_scan_out,
  input  logic         test_bist_start,
  input  logic [4:0]   test_bist_select,
  output logic         test_bist_done,
  output logic         test_bist_fail,
  output logic [10:0]  test_bist_address
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The message FIFO and the register handshake take the crossing resets, so
  // that either reset clears both of their sides.
  logic main_reset_n;
  logic fabric_reset_n;
  logic crossing_rst_n;
  logic crossing_main_reset_n;
  logic crossing_fabric_reset_n;

  assign crossing_rst_n = main_rst_n & fabric_rst_n;

  irqd_reset_sync u_main_reset_sync (
    .clk           (main_clk),
    .async_reset_n (main_rst_n),
    .test_mode     (test_mode),
    .reset_n       (main_reset_n)
  );

  irqd_reset_sync u_fabric_reset_sync (
    .clk           (fabric_clk),
    .async_reset_n (fabric_rst_n),
    .test_mode     (test_mode),
    .reset_n       (fabric_reset_n)
  );

  irqd_reset_sync u_crossing_main_reset_sync (
    .clk           (main_clk),
    .async_reset_n (crossing_rst_n),
    .test_mode     (test_mode),
    .reset_n       (crossing_main_reset_n)
  );

  irqd_reset_sync u_crossing_fabric_reset_sync (
    .clk           (fabric_clk),
    .async_reset_n (crossing_rst_n),
    .test_mode     (test_mode),
    .reset_n       (crossing_fabric_reset_n)
  );

  // ==========================================================================
  // Main-domain state
  // ==========================================================================
  logic        sweep_active;
  logic [10:0] sweep_address;
  logic        init_done;
  logic        ingress_open;
  logic        bist_busy;
  logic        bist_marching;
  logic        bist_running;
  logic        bist_begin;
  logic        bist_end;
  logic        bist_credit_reset;
  logic        bist_run_done;
  logic        bist_any_fail;
  logic        main_ready;
  logic        table_enable;
  logic        line_enable;

  assign table_enable = ~sweep_active & ~bist_running;
  assign line_enable  = ~bist_busy;

  // The slices stay in reset until the first table sweep has ended, so that
  // they return no update or receive credit before it. In test they take the
  // reset pin through the synchronizer's bypass.
  logic       slice_reset_n;
  logic [3:0] slice_reset_n_band;

  assign slice_reset_n = test_mode ? main_reset_n : (main_reset_n & ingress_open);

  // A register in the band above each slice gives the wire into the slice a
  // cycle of its own on release. It clears with the synchronizer, so that a
  // slice enters reset as early as without it, and like the synchronizer it
  // stays out of scan. The four hold one value and are kept apart from
  // synthesis, which would merge them.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge main_clk or negedge main_reset_n) begin
      if (!main_reset_n) begin
        slice_reset_n_band[slice] <= 1'b0;
      end else begin
        slice_reset_n_band[slice] <= slice_reset_n;
      end
    end
  end

  irqd_init_sweep u_init_sweep (
    .clk           (main_clk),
    .reset_n       (main_reset_n),
    .bist_begin    (bist_begin),
    .bist_end      (bist_end),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .bist_busy     (bist_busy),
    .init_done     (init_done),
    .ingress_open  (ingress_open),
    .main_ready    (main_ready)
  );

  // ==========================================================================
  // Fabric side
  // ==========================================================================
  logic [5:0] main_state_synced;
  logic       crossing_reset_synced;

  irqd_sync #(.WIDTH(6)) u_main_state_sync (
    .clk      (fabric_clk),
    .reset_n  (fabric_reset_n),
    .data_in  ({ingress_open, main_ready, bist_any_fail, bist_run_done, bist_marching, init_done}),
    .data_out (main_state_synced)
  );

  // The crossing reset asserts without the clock, so the slave samples it here
  irqd_sync #(.WIDTH(1)) u_crossing_reset_state_sync (
    .clk      (fabric_clk),
    .reset_n  (fabric_reset_n),
    .data_in  (~crossing_fabric_reset_n),
    .data_out (crossing_reset_synced)
  );

  // --------------------------------------------------------------------------
  // Message ingress
  // --------------------------------------------------------------------------
  logic        push_valid;
  logic [29:0] push_data;
  logic        fifo_full;
  logic        fifo_pop;
  logic        fifo_empty;
  logic [29:0] fifo_data;

  irqd_msg_skid u_msg_skid (
    .clk        (fabric_clk),
    .reset_n    (crossing_fabric_reset_n),
    .open       (main_state_synced[5]),
    .msg_valid  (msg_valid),
    .msg_ready  (msg_ready),
    .msg_data   (msg_data),
    .push_valid (push_valid),
    .push_data  (push_data),
    .fifo_full  (fifo_full)
  );

  irqd_async_fifo #(.WIDTH(30)) u_msg_fifo (
    .write_clk     (fabric_clk),
    .write_reset_n (crossing_fabric_reset_n),
    .write_valid   (push_valid),
    .write_data    (push_data),
    .write_full    (fifo_full),
    .read_clk      (main_clk),
    .read_reset_n  (crossing_main_reset_n),
    .read_pop      (fifo_pop),
    .read_empty    (fifo_empty),
    .read_data     (fifo_data)
  );

  // --------------------------------------------------------------------------
  // Register slave and handshake
  // --------------------------------------------------------------------------
  logic        request_valid;
  logic [48:0] request_data;
  logic        request_busy;
  logic        response_valid;
  logic [32:0] response_data;
  logic        serve_ready;
  logic        serve_valid;
  logic [48:0] serve_data;
  logic        serve_done;
  logic [32:0] serve_response;

  irqd_ahb_slave u_ahb_slave (
    .clk            (fabric_clk),
    .reset_n        (fabric_reset_n),
    .fabric_rst_n   (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .status         (main_state_synced[3:0]),
    .main_ready     (main_state_synced[4]),
    .crossing_reset (crossing_reset_synced),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_busy   (request_busy),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  irqd_handshake #(
    .REQUEST_WIDTH  (49),
    .RESPONSE_WIDTH (33)
  ) u_register_handshake (
    .request_clk     (fabric_clk),
    .request_reset_n (crossing_fabric_reset_n),
    .request_valid   (request_valid),
    .request_data    (request_data),
    .request_busy    (request_busy),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .serve_clk       (main_clk),
    .serve_reset_n   (crossing_main_reset_n),
    .serve_ready     (serve_ready),
    .serve_valid     (serve_valid),
    .serve_data      (serve_data),
    .serve_done      (serve_done),
    .serve_response  (serve_response)
  );

  // ==========================================================================
  // Lookup sources
  // ==========================================================================
  logic        line_valid;
  logic [7:0]  line_id;
  logic [2:0]  line_code;
  logic        line_take;
  logic        ended_valid;
  logic [7:0]  ended_line;

  irqd_line_sync u_line_sync (
    .clk         (main_clk),
    .reset_n     (main_reset_n),
    .enable      (line_enable),
    .bist_end    (bist_end),
    .wired_irq   (wired_irq),
    .ended_valid (ended_valid),
    .ended_line  (ended_line),
    .event_valid (line_valid),
    .event_line  (line_id),
    .event_code  (line_code),
    .event_take  (line_take)
  );

  // --------------------------------------------------------------------------
  // Translation
  // --------------------------------------------------------------------------
  logic [1:0]  table_ce;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] msi_table0_read_data;
  logic [31:0] msi_table1_read_data;
  logic        message_valid;
  logic [10:0] message_id;
  logic        message_take;
  logic        register_table_valid;
  logic        register_table_write;
  logic [8:0]  register_table_index;
  logic [31:0] register_table_write_data;
  logic        register_table_done;
  logic [31:0] register_table_read_data;
  logic        reject_clear;
  logic [15:0] reject_count;
  logic        translate_idle;

  irqd_translate u_translate (
    .clk                 (main_clk),
    .reset_n             (main_reset_n),
    .enable              (table_enable & ~bist_busy),
    .fifo_empty          (fifo_empty),
    .fifo_data           (fifo_data),
    .fifo_pop            (fifo_pop),
    .table_ce            (table_ce),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table0_read_data    (msi_table0_read_data),
    .table1_read_data    (msi_table1_read_data),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .register_valid      (register_table_valid),
    .register_write      (register_table_write),
    .register_index      (register_table_index),
    .register_write_data (register_table_write_data),
    .register_done       (register_table_done),
    .register_read_data  (register_table_read_data),
    .message_valid       (message_valid),
    .message_id          (message_id),
    .message_take        (message_take),
    .reject_clear        (reject_clear),
    .reject_count        (reject_count),
    .idle                (translate_idle)
  );

  // ==========================================================================
  // Configuration table
  // ==========================================================================
  logic        writeback_valid;
  logic [10:0] writeback_id;
  logic        writeback_active;
  logic        writeback_take;
  logic        retarget_valid;
  slot_t       retarget_slot;
  logic        retarget_take;
  logic        register_slot_valid;
  slot_t       register_slot;
  logic        register_slot_take;
  logic        hold;
  logic        decode_drop;
  logic        launch;
  logic        issue_valid;
  slot_t       issue_slot;

  irqd_table_arbiter u_table_arbiter (
    .clk              (main_clk),
    .reset_n          (main_reset_n),
    .table_enable     (table_enable),
    .line_enable      (line_enable),
    .message_valid    (message_valid),
    .message_id       (message_id),
    .message_take     (message_take),
    .line_valid       (line_valid),
    .line_id          (line_id),
    .line_code        (line_code),
    .line_take        (line_take),
    .writeback_valid  (writeback_valid),
    .writeback_id     (writeback_id),
    .writeback_active (writeback_active),
    .writeback_take   (writeback_take),
    .retarget_valid   (retarget_valid),
    .retarget_slot    (retarget_slot),
    .retarget_take    (retarget_take),
    .register_valid   (register_slot_valid),
    .register_slot    (register_slot),
    .register_take    (register_slot_take),
    .hold             (hold),
    .decode_drop      (decode_drop),
    .launch           (launch),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot)
  );

  logic        config_ce;
  logic        config_write;
  logic [10:0] config_address;
  logic [38:0] config_write_data;
  logic [38:0] config_read_data;
  logic        lookup_idle;
  logic        update_valid;
  update_t     update;
  logic        config_done;
  logic [31:0] config_data;
  logic        config_error;
  logic        retarget_start;
  logic [10:0] retarget_id;
  logic [5:0]  retarget_core;

  irqd_lookup u_lookup (
    .clk                (main_clk),
    .reset_n            (main_reset_n),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .hold               (hold),
    .decode_drop        (decode_drop),
    .idle               (lookup_idle),
    .sweep_active       (sweep_active),
    .sweep_address      (sweep_address),
    .config_ce          (config_ce),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_read_data   (config_read_data),
    .update_valid       (update_valid),
    .update             (update),
    .register_done      (config_done),
    .register_read_data (config_data),
    .register_error     (config_error),
    .retarget_start     (retarget_start),
    .retarget_id        (retarget_id),
    .retarget_core      (retarget_core)
  );

  // ==========================================================================
  // Update fan-out
  // ==========================================================================
  logic [3:0]       bus_valid;
  logic [3:0]       bus_recompute;
  logic [2:0]       bus_op;
  logic [3:0]       bus_core;
  logic [10:0]      bus_id;
  logic [15:0]      bus_data;
  logic             fanout_idle;
  logic [3:0]       slice_update_valid;
  logic [3:0][2:0]  slice_update_op;
  logic [3:0][3:0]  slice_update_core;
  logic [3:0][10:0] slice_update_id;
  logic [3:0][15:0] slice_update_data;
  logic [3:0]       slice_update_credit;

  irqd_fanout u_fanout (
    .clk           (main_clk),
    .reset_n       (main_reset_n),
    .update_valid  (update_valid),
    .update        (update),
    .slice_credit  (slice_update_credit),
    .credit_reset  (bist_credit_reset),
    .bus_valid     (bus_valid),
    .bus_recompute (bus_recompute),
    .bus_op        (bus_op),
    .bus_core      (bus_core),
    .bus_id        (bus_id),
    .bus_data      (bus_data),
    .launch        (launch),
    .idle          (fanout_idle)
  );

  irqd_fanout_capture u_fanout_capture0 (
    .clk           (main_clk),
    .reset_n       (main_reset_n),
    .bus_valid     (bus_valid[0]),
    .bus_recompute (bus_recompute[0]),
    .bus_op        (bus_op),
    .bus_core      (bus_core),
    .bus_id        (bus_id),
    .bus_data      (bus_data),
    .update_valid  (slice_update_valid[0]),
    .update_op     (slice_update_op[0]),
    .update_core   (slice_update_core[0]),
    .update_id     (slice_update_id[0]),
    .update_data   (slice_update_data[0])
  );

  irqd_fanout_capture u_fanout_capture1 (
    .clk           (main_clk),
    .reset_n       (main_reset_n),
    .bus_valid     (bus_valid[1]),
    .bus_recompute (bus_recompute[1]),
    .bus_op        (bus_op),
    .bus_core      (bus_core),
    .bus_id        (bus_id),
    .bus_data      (bus_data),
    .update_valid  (slice_update_valid[1]),
    .update_op     (slice_update_op[1]),
    .update_core   (slice_update_core[1]),
    .update_id     (slice_update_id[1]),
    .update_data   (slice_update_data[1])
  );

  irqd_fanout_capture u_fanout_capture2 (
    .clk           (main_clk),
    .reset_n       (main_reset_n),
    .bus_valid     (bus_valid[2]),
    .bus_recompute (bus_recompute[2]),
    .bus_op        (bus_op),
    .bus_core      (bus_core),
    .bus_id        (bus_id),
    .bus_data      (bus_data),
    .update_valid  (slice_update_valid[2]),
    .update_op     (slice_update_op[2]),
    .update_core   (slice_update_core[2]),
    .update_id     (slice_update_id[2]),
    .update_data   (slice_update_data[2])
  );

  irqd_fanout_capture u_fanout_capture3 (
    .clk           (main_clk),
    .reset_n       (main_reset_n),
    .bus_valid     (bus_valid[3]),
    .bus_recompute (bus_recompute[3]),
    .bus_op        (bus_op),
    .bus_core      (bus_core),
    .bus_id        (bus_id),
    .bus_data      (bus_data),
    .update_valid  (slice_update_valid[3]),
    .update_op     (slice_update_op[3]),
    .update_core   (slice_update_core[3]),
    .update_id     (slice_update_id[3]),
    .update_data   (slice_update_data[3])
  );

  // ==========================================================================
  // Notify collector
  // ==========================================================================
  logic [3:0]       slice_notify_valid;
  logic [3:0][1:0]  slice_notify_op;
  logic [3:0][31:0] slice_notify_data;
  logic [3:0]       slice_notify_credit;
  logic             read_data_valid;
  logic [31:0]      read_data;
  logic             cleared_valid;
  logic [15:0]      cleared_data;
  logic             notify_idle;

  irqd_notify u_notify (
    .clk              (main_clk),
    .reset_n          (main_reset_n),
    .drop             (bist_running | sweep_active),
    .notify_valid     (slice_notify_valid),
    .notify_op        (slice_notify_op),
    .notify_data      (slice_notify_data),
    .notify_credit    (slice_notify_credit),
    .update_credit    (slice_update_credit),
    .writeback_valid  (writeback_valid),
    .writeback_id     (writeback_id),
    .writeback_active (writeback_active),
    .writeback_take   (writeback_take),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .cleared_valid    (cleared_valid),
    .cleared_data     (cleared_data),
    .ended_valid      (ended_valid),
    .ended_line       (ended_line),
    .idle             (notify_idle)
  );

  // ==========================================================================
  // Register engine and retarget
  // ==========================================================================
  logic        retarget_busy;
  logic        bist_start_request;
  logic [4:0]  bist_result_index;
  logic [31:0] bist_result;

  irqd_register_engine u_register_engine (
    .clk              (main_clk),
    .reset_n          (main_reset_n),
    .ready            (main_ready),
    .serve_valid      (serve_valid),
    .serve_data       (serve_data),
    .serve_idle       (serve_ready),
    .serve_done       (serve_done),
    .serve_response   (serve_response),
    .slot_valid       (register_slot_valid),
    .slot             (register_slot),
    .slot_take        (register_slot_take),
    .config_done      (config_done),
    .config_data      (config_data),
    .config_error     (config_error),
    .retarget_busy    (retarget_busy),
    .table_valid      (register_table_valid),
    .table_write      (register_table_write),
    .table_index      (register_table_index),
    .table_write_data (register_table_write_data),
    .table_done       (register_table_done),
    .table_read_data  (register_table_read_data),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .reject_count     (reject_count),
    .reject_clear     (reject_clear),
    .bist_start       (bist_start_request),
    .bist_index       (bist_result_index),
    .bist_result      (bist_result)
  );

  irqd_retarget u_retarget (
    .clk           (main_clk),
    .reset_n       (main_reset_n),
    .start         (retarget_start),
    .start_id      (retarget_id),
    .start_core    (retarget_core),
    .cleared_valid (cleared_valid),
    .cleared_data  (cleared_data),
    .slot_valid    (retarget_valid),
    .slot          (retarget_slot),
    .slot_take     (retarget_take),
    .busy          (retarget_busy)
  );

  // ==========================================================================
  // BIST controller
  // ==========================================================================
  logic             paths_idle;
  logic             collar_mode;
  logic [2:0]       collar_ce;
  logic             collar_write;
  logic [10:0]      collar_address;
  logic             collar_data;
  logic [2:0]       collar_compare;
  logic             collar_expect;
  logic [2:0]       collar_fail;
  logic             slice_bist_valid;
  logic [2:0]       slice_bist_op;
  logic [1:0]       slice_bist_select;
  logic             slice_bist_background;
  logic [3:0]       slice_bist_fail;
  logic [3:0]       slice_bist_last;

  assign paths_idle = translate_idle
                    & lookup_idle
                    & fanout_idle
                    & notify_idle
                    & serve_ready
                    & ~register_slot_valid
                    & ~retarget_busy
                    & ~sweep_active;

  irqd_bist u_bist (
    .clk              (main_clk),
    .reset_n          (main_reset_n),
    .start_request    (bist_start_request),
    .test_start       (test_bist_start),
    .paths_idle       (paths_idle),
    .sweep_active     (sweep_active),
    .busy             (bist_busy),
    .marching         (bist_marching),
    .running          (bist_running),
    .begin_pulse      (bist_begin),
    .end_pulse        (bist_end),
    .credit_reset     (bist_credit_reset),
    .run_done         (bist_run_done),
    .any_fail         (bist_any_fail),
    .collar_mode      (collar_mode),
    .collar_ce        (collar_ce),
    .collar_write     (collar_write),
    .collar_address   (collar_address),
    .collar_data      (collar_data),
    .collar_compare   (collar_compare),
    .collar_expect    (collar_expect),
    .collar_fail      (collar_fail),
    .slice_valid      (slice_bist_valid),
    .slice_op         (slice_bist_op),
    .slice_select     (slice_bist_select),
    .slice_background (slice_bist_background),
    .slice_fail       (slice_bist_fail),
    .slice_last       (slice_bist_last),
    .result_index     (bist_result_index),
    .result_word      (bist_result),
    .test_select      (test_bist_select),
    .test_done        (test_bist_done),
    .test_fail        (test_bist_fail),
    .test_address     (test_bist_address)
  );

  // ==========================================================================
  // Table SRAMs
  // ==========================================================================
  irqd_sram_msi_table u_msi_table0 (
    .clk          (main_clk),
    .reset_n      (main_reset_n),
    .ce           (table_ce[0]),
    .write        (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (msi_table0_read_data),
    .bist_mode    (collar_mode),
    .bist_ce      (collar_ce[0]),
    .bist_write   (collar_write),
    .bist_address (collar_address[7:0]),
    .bist_data    (collar_data),
    .bist_compare (collar_compare[0]),
    .bist_expect  (collar_expect),
    .bist_fail    (collar_fail[0])
  );

  irqd_sram_msi_table u_msi_table1 (
    .clk          (main_clk),
    .reset_n      (main_reset_n),
    .ce           (table_ce[1]),
    .write        (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (msi_table1_read_data),
    .bist_mode    (collar_mode),
    .bist_ce      (collar_ce[1]),
    .bist_write   (collar_write),
    .bist_address (collar_address[7:0]),
    .bist_data    (collar_data),
    .bist_compare (collar_compare[1]),
    .bist_expect  (collar_expect),
    .bist_fail    (collar_fail[1])
  );

  irqd_sram_config u_config (
    .clk          (main_clk),
    .reset_n      (main_reset_n),
    .ce           (config_ce),
    .write        (config_write),
    .address      (config_address),
    .write_data   (config_write_data),
    .read_data    (config_read_data),
    .bist_mode    (collar_mode),
    .bist_ce      (collar_ce[2]),
    .bist_write   (collar_write),
    .bist_address (collar_address),
    .bist_data    (collar_data),
    .bist_compare (collar_compare[2]),
    .bist_expect  (collar_expect),
    .bist_fail    (collar_fail[2])
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  // Flit bits that no tx flit uses are driven here as zeros. The slice ties
  // them too, so its timing view has no arc to them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] slice0_tx_data;
  logic [63:0] slice1_tx_data;
  logic [63:0] slice2_tx_data;
  logic [63:0] slice3_tx_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cluster0_tx_data = slice0_tx_data & FLIT_TX_USED;
  assign cluster1_tx_data = slice1_tx_data & FLIT_TX_USED;
  assign cluster2_tx_data = slice2_tx_data & FLIT_TX_USED;
  assign cluster3_tx_data = slice3_tx_data & FLIT_TX_USED;

  // --------------------------------------------------------------------------
  // Slice scan paths
  // --------------------------------------------------------------------------
  // Each slice chain passes two registers of the top at either end, one
  // beside the west test port and one in the band above its slice. The port
  // and the slice then both see a short path in every mode, and the wire
  // across the band has a cycle of its own. These registers are left out of
  // the top's chains.
  logic [31:0] slice_scan_in_west;
  logic [31:0] slice_scan_in_band;
  logic [31:0] slice_scan_out;
  logic [31:0] slice_scan_out_band;
  logic [31:0] slice_scan_out_west;

  always_ff @(posedge main_clk) begin
    slice_scan_in_west  <= test_scan_in[31:0];
    slice_scan_in_band  <= slice_scan_in_west;
    slice_scan_out_band <= slice_scan_out;
    slice_scan_out_west <= slice_scan_out_band;
  end

  assign test_scan_out[31:0] = slice_scan_out_west;


  irqd_slice u_slice0 (
    .main_clk          (main_clk),
    .main_rst_n        (slice_reset_n_band[0]),
    .update_valid      (slice_update_valid[0]),
    .update_op         (slice_update_op[0]),
    .update_core       (slice_update_core[0]),
    .update_id         (slice_update_id[0]),
    .update_data       (slice_update_data[0]),
    .update_credit     (slice_update_credit[0]),
    .notify_valid      (slice_notify_valid[0]),
    .notify_op         (slice_notify_op[0]),
    .notify_data       (slice_notify_data[0]),
    .notify_credit     (slice_notify_credit[0]),
    .bist_valid        (slice_bist_valid),
    .bist_op           (slice_bist_op),
    .bist_select       (slice_bist_select),
    .bist_background   (slice_bist_background),
    .bist_fail         (slice_bist_fail[0]),
    .bist_last         (slice_bist_last[0]),
    .scan_in           (slice_scan_in_band[7:0]),
    .scan_out          (slice_scan_out[7:0]),
    .scan_enable       (test_scan_enable),
    .test_mode         (test_mode),
    .cluster_tx_valid  (cluster0_tx_valid),
    .cluster_tx_data   (slice0_tx_data),
    .cluster_tx_credit (cluster0_tx_credit),
    .cluster_rx_valid  (cluster0_rx_valid),
    .cluster_rx_data   (cluster0_rx_data),
    .cluster_rx_credit (cluster0_rx_credit)
  );

  irqd_slice u_slice1 (
    .main_clk          (main_clk),
    .main_rst_n        (slice_reset_n_band[1]),
    .update_valid      (slice_update_valid[1]),
    .update_op         (slice_update_op[1]),
    .update_core       (slice_update_core[1]),
    .update_id         (slice_update_id[1]),
    .update_data       (slice_update_data[1]),
    .update_credit     (slice_update_credit[1]),
    .notify_valid      (slice_notify_valid[1]),
    .notify_op         (slice_notify_op[1]),
    .notify_data       (slice_notify_data[1]),
    .notify_credit     (slice_notify_credit[1]),
    .bist_valid        (slice_bist_valid),
    .bist_op           (slice_bist_op),
    .bist_select       (slice_bist_select),
    .bist_background   (slice_bist_background),
    .bist_fail         (slice_bist_fail[1]),
    .bist_last         (slice_bist_last[1]),
    .scan_in           (slice_scan_in_band[15:8]),
    .scan_out          (slice_scan_out[15:8]),
    .scan_enable       (test_scan_enable),
    .test_mode         (test_mode),
    .cluster_tx_valid  (cluster1_tx_valid),
    .cluster_tx_data   (slice1_tx_data),
    .cluster_tx_credit (cluster1_tx_credit),
    .cluster_rx_valid  (cluster1_rx_valid),
    .cluster_rx_data   (cluster1_rx_data),
    .cluster_rx_credit (cluster1_rx_credit)
  );

  irqd_slice u_slice2 (
    .main_clk          (main_clk),
    .main_rst_n        (slice_reset_n_band[2]),
    .update_valid      (slice_update_valid[2]),
    .update_op         (slice_update_op[2]),
    .update_core       (slice_update_core[2]),
    .update_id         (slice_update_id[2]),
    .update_data       (slice_update_data[2]),
    .update_credit     (slice_update_credit[2]),
    .notify_valid      (slice_notify_valid[2]),
    .notify_op         (slice_notify_op[2]),
    .notify_data       (slice_notify_data[2]),
    .notify_credit     (slice_notify_credit[2]),
    .bist_valid        (slice_bist_valid),
    .bist_op           (slice_bist_op),
    .bist_select       (slice_bist_select),
    .bist_background   (slice_bist_background),
    .bist_fail         (slice_bist_fail[2]),
    .bist_last         (slice_bist_last[2]),
    .scan_in           (slice_scan_in_band[23:16]),
    .scan_out          (slice_scan_out[23:16]),
    .scan_enable       (test_scan_enable),
    .test_mode         (test_mode),
    .cluster_tx_valid  (cluster2_tx_valid),
    .cluster_tx_data   (slice2_tx_data),
    .cluster_tx_credit (cluster2_tx_credit),
    .cluster_rx_valid  (cluster2_rx_valid),
    .cluster_rx_data   (cluster2_rx_data),
    .cluster_rx_credit (cluster2_rx_credit)
  );

  irqd_slice u_slice3 (
    .main_clk          (main_clk),
    .main_rst_n        (slice_reset_n_band[3]),
    .update_valid      (slice_update_valid[3]),
    .update_op         (slice_update_op[3]),
    .update_core       (slice_update_core[3]),
    .update_id         (slice_update_id[3]),
    .update_data       (slice_update_data[3]),
    .update_credit     (slice_update_credit[3]),
    .notify_valid      (slice_notify_valid[3]),
    .notify_op         (slice_notify_op[3]),
    .notify_data       (slice_notify_data[3]),
    .notify_credit     (slice_notify_credit[3]),
    .bist_valid        (slice_bist_valid),
    .bist_op           (slice_bist_op),
    .bist_select       (slice_bist_select),
    .bist_background   (slice_bist_background),
    .bist_fail         (slice_bist_fail[3]),
    .bist_last         (slice_bist_last[3]),
    .scan_in           (slice_scan_in_band[31:24]),
    .scan_out          (slice_scan_out[31:24]),
    .scan_enable       (test_scan_enable),
    .test_mode         (test_mode),
    .cluster_tx_valid  (cluster3_tx_valid),
    .cluster_tx_data   (slice3_tx_data),
    .cluster_tx_credit (cluster3_tx_credit),
    .cluster_rx_valid  (cluster3_rx_valid),
    .cluster_rx_data   (cluster3_rx_data),
    .cluster_rx_credit (cluster3_rx_credit)
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================
  // Chains 32 to 39 are stitched after synthesis and stay open in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in          = test_scan_in[39:32];
  assign test_scan_out[39:32] = '0;

endmodule
