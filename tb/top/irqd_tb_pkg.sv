// ============================================================================
// irqd_tb_pkg.sv : testbench register map and encodings
// ============================================================================

package irqd_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [17:0] REG_STATUS        = 18'h00000;
  localparam logic [17:0] REG_BIST_CONTROL  = 18'h00004;
  localparam logic [17:0] REG_REJECT_COUNT  = 18'h00008;
  localparam logic [17:0] REG_SET_PENDING   = 18'h0000C;
  localparam logic [17:0] REG_CLEAR_PENDING = 18'h00010;
  localparam logic [17:0] REG_BIST_RESULT   = 18'h00040;
  localparam logic [17:0] REG_TRANSLATION   = 18'h01000;
  localparam logic [17:0] REG_CONFIG        = 18'h02000;
  localparam logic [17:0] REG_PRIVATE       = 18'h04000;
  localparam logic [17:0] REG_PENDING       = 18'h10000;

  localparam int TRANSLATION_ENTRIES = 512;
  localparam int PRIVATE_ENTRIES     = 2048;
  localparam int PENDING_ENTRIES     = 4096;
  localparam int BIST_MACROS         = 19;
  localparam int CORES               = 64;

  typedef enum int {
    REGION_ILLEGAL,
    REGION_STATUS,
    REGION_BIST_CONTROL,
    REGION_REJECT_COUNT,
    REGION_SET_PENDING,
    REGION_CLEAR_PENDING,
    REGION_BIST_RESULT,
    REGION_TRANSLATION,
    REGION_CONFIG,
    REGION_PRIVATE,
    REGION_PENDING
  } region_t;

  // --------------------------------------------------------------------------
  // Responses and time
  // --------------------------------------------------------------------------
  localparam int RESPONSE_OKAY  = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_RESET = 2;

  localparam int NEVER = 32'h3fffffff;

  // One ACTIVATE as seen on a cluster link
  typedef struct {
    int cycle;
    int core;
    int id;
    bit is_private;
    int priority_value;
  } record_t;

  // --------------------------------------------------------------------------
  // Flit types
  // --------------------------------------------------------------------------
  localparam logic [3:0] FLIT_ACTIVATE      = 4'h1;
  localparam logic [3:0] FLIT_ACKNOWLEDGE   = 4'h1;
  localparam logic [3:0] FLIT_END           = 4'h2;
  localparam logic [3:0] FLIT_PRIVATE_SET   = 4'h3;
  localparam logic [3:0] FLIT_PRIVATE_CLEAR = 4'h4;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  function automatic region_t region_of(logic [17:0] address, logic [2:0] size);
    if (size != 3'b010 || address[1:0] != 2'b00)
      return REGION_ILLEGAL;
    if (address == REG_STATUS)
      return REGION_STATUS;
    if (address == REG_BIST_CONTROL)
      return REGION_BIST_CONTROL;
    if (address == REG_REJECT_COUNT)
      return REGION_REJECT_COUNT;
    if (address == REG_SET_PENDING)
      return REGION_SET_PENDING;
    if (address == REG_CLEAR_PENDING)
      return REGION_CLEAR_PENDING;
    if (address >= REG_BIST_RESULT && address < REG_BIST_RESULT + 4 * BIST_MACROS)
      return REGION_BIST_RESULT;
    if (address >= REG_TRANSLATION && address < REG_TRANSLATION + 4 * TRANSLATION_ENTRIES)
      return REGION_TRANSLATION;
    if (address >= REG_CONFIG && address < REG_CONFIG + 4 * 2048)
      return REGION_CONFIG;
    if (address >= REG_PRIVATE && address < REG_PRIVATE + 4 * PRIVATE_ENTRIES)
      return REGION_PRIVATE;
    if (address >= REG_PENDING && address < REG_PENDING + 4 * PENDING_ENTRIES)
      return REGION_PENDING;
    return REGION_ILLEGAL;
  endfunction

  function automatic int index_of(logic [17:0] address, region_t region);
    case (region)
      REGION_BIST_RESULT: return int'(address - REG_BIST_RESULT) / 4;
      REGION_TRANSLATION: return int'(address - REG_TRANSLATION) / 4;
      REGION_CONFIG:      return int'(address - REG_CONFIG) / 4;
      REGION_PRIVATE:     return int'(address - REG_PRIVATE) / 4;
      REGION_PENDING:     return int'(address - REG_PENDING) / 4;
      default:            return 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // CONFIG and PRIVATE words
  // --------------------------------------------------------------------------
  function automatic logic [15:0] config_word(int priority_value, bit group, bit enable,
                                              bit level, int target);
    logic [15:0] word;
    word[6:0]   = priority_value[6:0];
    word[7]     = group;
    word[8]     = enable;
    word[9]     = level;
    word[15:10] = target[5:0];
    return word;
  endfunction

  function automatic int effective_priority(logic [15:0] word);
    return word[8] ? int'(word[6:0]) : 127;
  endfunction

  function automatic int config_target(logic [15:0] word);
    return int'(word[15:10]);
  endfunction

  function automatic logic [8:0] private_word(int priority_value, bit group, bit enable);
    return {enable, group, priority_value[6:0]};
  endfunction

  localparam logic [15:0] CONFIG_RESET  = 16'h007F;
  localparam logic [8:0]  PRIVATE_RESET = 9'h07F;

  // --------------------------------------------------------------------------
  // Messages and translation entries
  // --------------------------------------------------------------------------
  function automatic logic [31:0] translation_word(int id, logic [19:0] tag);
    logic [31:0] word;
    word[31]    = 1'b1;
    word[30:20] = id[10:0];
    word[19:0]  = tag;
    return word;
  endfunction

  function automatic logic [63:0] message_data(int index, logic [19:0] tag);
    logic [31:0] device_id;
    logic [31:0] event_id;
    device_id = {8'h00, tag, index[8:5]};
    event_id  = {27'd0, index[4:0]};
    return {device_id, event_id};
  endfunction

  // --------------------------------------------------------------------------
  // Cluster flits
  // --------------------------------------------------------------------------
  function automatic logic [63:0] make_flit(logic [3:0] kind, int core, bit is_private,
                                            int id, int priority_value);
    logic [63:0] flit;
    flit = '0;
    flit[63:60] = kind;
    flit[59:56] = core[3:0];
    flit[55]    = is_private;
    if (is_private)
      flit[48:44] = id[4:0];
    else
      flit[54:44] = id[10:0];
    flit[43:37] = priority_value[6:0];
    return flit;
  endfunction

  function automatic int flit_id(logic [63:0] flit);
    return flit[55] ? int'(flit[48:44]) : int'(flit[54:44]);
  endfunction

endpackage
