// ============================================================================
// fakeram7_2048x39.v : simulation model, whole-word write
// ============================================================================

module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input      [10:0] addr_in,
  input             we_in,
  input      [38:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [38:0] mem [0:2047];

  // --------------------------------------------------------------------------
  // Stuck bits
  // --------------------------------------------------------------------------
  // A plusarg sram_faultN=INSTANCE:ADDRESS:BIT:VALUE (N = 0 to 7) sticks one
  // bit of one word at VALUE on every read, in each model whose path contains
  // INSTANCE (u_config, u_slice3.u_pending). Without such plusargs the model
  // reads exactly what was written.
  integer fault_count = 0;
  integer fault_address [0:7];
  integer fault_bit     [0:7];
  reg     fault_value   [0:7];

  function automatic bit path_contains(input string path, input string part);
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin : read_faults
    string  path;
    string  spec;
    string  instance_name;
    string  address_text;
    string  bit_text;
    string  value_text;
    integer count;
    integer start;
    bit     found;
    path = $sformatf("%m");
    for (int number = 0; number < 8; number++) begin
      case (number)
        0:       found = $value$plusargs("sram_fault0=%s", spec);
        1:       found = $value$plusargs("sram_fault1=%s", spec);
        2:       found = $value$plusargs("sram_fault2=%s", spec);
        3:       found = $value$plusargs("sram_fault3=%s", spec);
        4:       found = $value$plusargs("sram_fault4=%s", spec);
        5:       found = $value$plusargs("sram_fault5=%s", spec);
        6:       found = $value$plusargs("sram_fault6=%s", spec);
        default: found = $value$plusargs("sram_fault7=%s", spec);
      endcase
      if (found) begin
        count = 0;
        start = 0;
        for (int k = 0; k <= spec.len(); k++)
          if (k == spec.len() || spec.substr(k, k) == ":") begin
            case (count)
              0:       instance_name = spec.substr(start, k - 1);
              1:       address_text  = spec.substr(start, k - 1);
              2:       bit_text      = spec.substr(start, k - 1);
              default: value_text    = spec.substr(start, k - 1);
            endcase
            count = count + 1;
            start = k + 1;
          end
        if (count != 4)
          $error("sram_fault%0d=%s is not INSTANCE:ADDRESS:BIT:VALUE", number, spec);
        else if (path_contains(path, instance_name)) begin
          fault_address[fault_count] = address_text.atoi();
          fault_bit[fault_count]     = bit_text.atoi();
          fault_value[fault_count]   = value_text.atoi() != 0;
          if (fault_address[fault_count] >= 2048 || fault_bit[fault_count] >= 39)
            $error("sram_fault%0d=%s lies outside %s", number, spec, path);
          $display("%s: bit %0d of word %0d stuck at %0d", path, fault_bit[fault_count],
                   fault_address[fault_count], fault_value[fault_count]);
          fault_count = fault_count + 1;
        end
      end
    end
  end

  function automatic [38:0] read_word(input [10:0] address);
    read_word = mem[address];
    for (int k = 0; k < fault_count; k++)
      if (fault_address[k] == address)
        read_word[fault_bit[k]] = fault_value[k];
  endfunction

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------
  // Read data is held for one cycle only: any cycle without a read drives X,
  // so that logic which uses stale read data fails in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= read_word(addr_in);
    else
      rd_out <= {39{1'bx}};
  end

endmodule
