// ============================================================================
// scan_shift_tb.sv : shifts a random pattern through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 40;
  localparam int MAX_BITS   = 4096;

  reg                   clock            = 1'b0;
  reg                   test_mode        = 1'b1;
  reg                   scan_enable      = 1'b1;
  reg  [MAX_CHAINS-1:0] scan_in          = '0;
  wire [MAX_CHAINS-1:0] scan_out;

  reg  [MAX_BITS-1:0]   sent [MAX_CHAINS];
  reg  [MAX_BITS-1:0]   seen [MAX_CHAINS];
  integer               length [MAX_CHAINS];
  integer               invert [MAX_CHAINS];

  integer chains;
  integer extra;
  integer seed;
  integer total;
  integer failures;

  // 100 MHz shift clock
  always #5.0 clock = ~clock;

  scan_dut dut (
    .clock       (clock),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain table from the trace
  // --------------------------------------------------------------------------
  initial begin
    string  key;
    integer value;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN FAIL: +chains missing or above %0d", MAX_CHAINS);
      $finish;
    end
    if (!$value$plusargs("extra=%d", extra)) extra = 200;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    total = 0;
    for (int chain = 0; chain < chains; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      key = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(key, value)) value = 0;
      invert[chain] = value;
      if (length[chain] > total) total = length[chain];
    end
    total = total + extra;
    if (total >= MAX_BITS) begin
      $display("SCAN FAIL: %0d shift cycles, the bench holds %0d", total, MAX_BITS - 1);
      $finish;
    end

    // Random load
    void'($urandom(seed));
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        sent[chain][bit_index] = $urandom & 1;
      end
      seen[chain] = '0;
    end

    // Shift
    // Output is sampled at the falling edge, after the rising edge that
    // shifted it, and the next input bit is driven in the same instant.
    for (int cycle = 0; cycle <= total; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain]     = sent[chain][cycle];
      end
    end

    // Compare
    failures = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int mismatches;
      int compared;
      int found;
      mismatches = 0;
      compared   = 0;
      for (int cycle = length[chain]; cycle <= total; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ invert[chain][0])) begin
          mismatches++;
        end
        compared++;
      end
      if (mismatches == 0) begin
        $display("chain %0d flops %0d compared %0d PASS", chain, length[chain], compared);
      end else begin
        failures++;
        found = -1;
        for (int delay = 1; delay <= total - 32 && found < 0; delay++) begin
          for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
            int wrong;
            wrong = 0;
            for (int cycle = delay; cycle <= total; cycle++) begin
              if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity[0])) wrong++;
            end
            if (wrong == 0) found = 2 * delay + polarity;
          end
        end
        if (found >= 0) begin
          $display("chain %0d flops %0d compared %0d mismatches %0d FAIL (shifts as %0d flops, invert %0d)",
                   chain, length[chain], compared, mismatches, found / 2, found % 2);
        end else begin
          $display("chain %0d flops %0d compared %0d mismatches %0d FAIL (no length fits)",
                   chain, length[chain], compared, mismatches);
        end
      end
    end

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failures, chains);
    $finish;
  end

  // Watchdog
  initial begin
    #(10.0 * MAX_BITS + 1000.0);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
