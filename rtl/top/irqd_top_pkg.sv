// ============================================================================
// irqd_top_pkg.sv : top-level encodings and SECDED code
// ============================================================================

package irqd_top_pkg;

  import irqd_pkg::*;

  // --------------------------------------------------------------------------
  // Table port slots
  // --------------------------------------------------------------------------
  localparam logic [2:0] SLOT_LOOKUP       = 3'd0;
  localparam logic [2:0] SLOT_WRITEBACK    = 3'd1;
  localparam logic [2:0] SLOT_CONFIG_READ  = 3'd2;
  localparam logic [2:0] SLOT_CONFIG_WRITE = 3'd3;
  localparam logic [2:0] SLOT_UPDATE       = 3'd4;

  // Lookup events
  localparam logic [2:0] EVENT_SET      = 3'd0;
  localparam logic [2:0] EVENT_CLEAR    = 3'd1;
  localparam logic [2:0] EVENT_RISE     = 3'd2;
  localparam logic [2:0] EVENT_FALL     = 3'd3;
  localparam logic [2:0] EVENT_REASSERT = 3'd4;

  // One table port access. For SLOT_UPDATE, code is the update operation and
  // data the update data. For SLOT_CONFIG_WRITE, data holds CONFIG[15:0], and
  // for SLOT_WRITEBACK, data[0] is the new active bit.
  typedef struct packed {
    logic [2:0]         kind;
    logic [2:0]         code;
    logic [ID_BITS-1:0] id;
    logic [5:0]         core;
    logic [15:0]        data;
  } slot_t;

  // One update on the fan-out bus
  typedef struct packed {
    logic [SLICES-1:0]    slices;
    logic [SLICES-1:0]    recompute;
    logic [2:0]           op;
    logic [CORE_BITS-1:0] core;
    logic [ID_BITS-1:0]   id;
    logic [15:0]          data;
  } update_t;

  // --------------------------------------------------------------------------
  // Register classes, decoded on the fabric side
  // --------------------------------------------------------------------------
  localparam logic [3:0] REGISTER_NONE          = 4'd0;
  localparam logic [3:0] REGISTER_STATUS        = 4'd1;
  localparam logic [3:0] REGISTER_BIST_CONTROL  = 4'd2;
  localparam logic [3:0] REGISTER_REJECT_COUNT  = 4'd3;
  localparam logic [3:0] REGISTER_SET_PENDING   = 4'd4;
  localparam logic [3:0] REGISTER_CLEAR_PENDING = 4'd5;
  localparam logic [3:0] REGISTER_BIST_RESULT   = 4'd6;
  localparam logic [3:0] REGISTER_TRANSLATION   = 4'd7;
  localparam logic [3:0] REGISTER_CONFIG        = 4'd8;
  localparam logic [3:0] REGISTER_PRIVATE       = 4'd9;
  localparam logic [3:0] REGISTER_PENDING       = 4'd10;

  // --------------------------------------------------------------------------
  // CONFIG word fields
  // --------------------------------------------------------------------------
  localparam int CONFIG_GROUP_BIT   = 7;
  localparam int CONFIG_ENABLE_BIT  = 8;
  localparam int CONFIG_TRIGGER_BIT = 9;
  localparam int CONFIG_TARGET_LSB  = 10;
  localparam int CONFIG_ACTIVE_BIT  = 16;

  // --------------------------------------------------------------------------
  // SECDED (39,32)
  // --------------------------------------------------------------------------
  // Hsiao code: every data column has weight three, each check bit has its
  // own unit column. Word layout is {check[6:0], data[31:0]}.
  // Column k is COLUMNS[7k +: 7], listed from column 31 down to column 0
  localparam logic [223:0] COLUMNS = {
    7'b1110000, 7'b1101000, 7'b1011000, 7'b1100100,
    7'b1010100, 7'b0110100, 7'b1001100, 7'b0101100,
    7'b0011100, 7'b1100010, 7'b1010010, 7'b0110010,
    7'b1001010, 7'b0101010, 7'b0011010, 7'b1000110,
    7'b0100110, 7'b0010110, 7'b0001110, 7'b1100001,
    7'b1010001, 7'b0110001, 7'b1001001, 7'b0101001,
    7'b0011001, 7'b1000101, 7'b0100101, 7'b0010101,
    7'b0001101, 7'b0100011, 7'b0010011, 7'b0001011
  };

  function automatic logic [6:0] secded_column(input int bit_index);
    return COLUMNS[bit_index*7 +: 7];
  endfunction

  function automatic logic [6:0] secded_check(input logic [31:0] data);
    logic [6:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ secded_column(bit_index);
      end
    end
    return check;
  endfunction

  function automatic logic [6:0] secded_syndrome(input logic [38:0] word);
    return secded_check(word[31:0]) ^ word[38:32];
  endfunction

  function automatic logic [38:0] secded_encode(input logic [31:0] data);
    return {secded_check(data), data};
  endfunction

  // A nonzero syndrome that names no column marks two or more bits in error
  function automatic logic secded_uncorrectable(input logic [6:0] syndrome);
    logic named;
    named = 1'b0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (syndrome == secded_column(bit_index)) begin
        named = 1'b1;
      end
    end
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (syndrome == 7'(1 << bit_index)) begin
        named = 1'b1;
      end
    end
    return (syndrome != 7'd0) & ~named;
  endfunction

  // Flipping the active bit together with its check bits keeps any stored
  // single error where it is, so a read-modify-write of the active bit needs
  // no full correction in the write cycle.
  localparam logic [38:0] ACTIVE_DELTA = {COLUMNS[CONFIG_ACTIVE_BIT*7 +: 7], 32'h0001_0000};

  // Entry written by the initialization sweep: disabled, priority 127
  localparam logic [38:0] CONFIG_SWEEP_WORD = secded_encode(32'h0000_007F);

  // --------------------------------------------------------------------------
  // Cluster link
  // --------------------------------------------------------------------------
  // Bits that a tx flit can set: the low type bit (ACTIVATE is the only tx
  // type) down to the group bit
  localparam logic [63:0] FLIT_TX_USED = (64'd1 << (FLIT_TYPE_LSB + 1)) - (64'd1 << FLIT_GROUP_BIT);

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------
  localparam int BIST_TOP_MACROS = 3;

endpackage
