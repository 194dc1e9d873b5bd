// ============================================================================
// irqd_pkg.sv : shared encodings of the interrupt distributor
// ============================================================================

package irqd_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SHARED_IDS      = 2048;
  localparam int ID_BITS         = 11;
  localparam int PRIVATE_IDS     = 32;
  localparam int PRIVATE_ID_BITS = 5;
  localparam int SLICES          = 4;
  localparam int SLICE_CORES     = 16;
  localparam int CORE_BITS       = 4;
  localparam int PRIORITY_BITS   = 7;
  localparam int WIRED_LINES     = 256;
  localparam int MACROS          = 19;

  localparam logic [6:0] PRIORITY_IDLE = 7'd127;

  // --------------------------------------------------------------------------
  // Update port, top to slice
  // --------------------------------------------------------------------------
  localparam logic [2:0] UPDATE_SET           = 3'd0;
  localparam logic [2:0] UPDATE_CLEAR         = 3'd1;
  localparam logic [2:0] UPDATE_PRIORITY      = 3'd2;
  localparam logic [2:0] UPDATE_READ          = 3'd3;
  localparam logic [2:0] UPDATE_PRIVATE_WRITE = 3'd4;
  localparam logic [2:0] UPDATE_PRIVATE_READ  = 3'd5;

  // update_data fields
  localparam int DATA_PRIORITY_LSB = 0;
  localparam int DATA_GROUP_BIT    = 7;
  localparam int DATA_ENABLE_BIT   = 8;
  localparam int DATA_REPORT_BIT   = 8;
  localparam int DATA_RECOMPUTE    = 9;

  localparam int UPDATE_QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Notify port, slice to top
  // --------------------------------------------------------------------------
  localparam logic [1:0] NOTIFY_ACTIVATED = 2'd0;
  localparam logic [1:0] NOTIFY_ENDED     = 2'd1;
  localparam logic [1:0] NOTIFY_READ_DATA = 2'd2;
  localparam logic [1:0] NOTIFY_CLEARED   = 2'd3;

  localparam int NOTIFY_BUFFER_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Cluster link messages
  // --------------------------------------------------------------------------
  localparam logic [3:0] CLUSTER_ACTIVATE      = 4'h1;
  localparam logic [3:0] CLUSTER_ACKNOWLEDGE   = 4'h1;
  localparam logic [3:0] CLUSTER_END           = 4'h2;
  localparam logic [3:0] CLUSTER_PRIVATE_SET   = 4'h3;
  localparam logic [3:0] CLUSTER_PRIVATE_CLEAR = 4'h4;

  localparam int CLUSTER_RX_DEPTH = 4;

  // field positions in a 64-bit flit
  localparam int FLIT_TYPE_LSB     = 60;
  localparam int FLIT_CORE_LSB     = 56;
  localparam int FLIT_PRIVATE_BIT  = 55;
  localparam int FLIT_ID_LSB       = 44;
  localparam int FLIT_PRIORITY_LSB = 37;
  localparam int FLIT_GROUP_BIT    = 36;

  // --------------------------------------------------------------------------
  // BIST port, top to slice
  // --------------------------------------------------------------------------
  // bist_op bits: read, write, descending; all zero ends BIST
  localparam int BIST_OP_READ       = 0;
  localparam int BIST_OP_WRITE      = 1;
  localparam int BIST_OP_DESCENDING = 2;
  localparam logic [2:0] BIST_OP_EXIT = 3'b000;

  localparam int BIST_SLICE_LATENCY = 4;

  localparam logic [1:0] BIST_SELECT_PENDING = 2'd0;
  localparam logic [1:0] BIST_SELECT_MIRROR  = 2'd1;
  localparam logic [1:0] BIST_SELECT_SUMMARY = 2'd2;
  localparam logic [1:0] BIST_SELECT_PRIVATE = 2'd3;

endpackage
