// ============================================================================
// irqd_tb_wired_driver.sv : asynchronous wired interrupt line driver
// ============================================================================

module irqd_tb_wired_driver (
  output logic [255:0] wired_irq
);

  initial wired_irq = '0;

  // Changes are placed off the clock edges by the callers' delays, so the
  // lines stay asynchronous to both clocks.
  task automatic set_line(input int line, input bit value);
    wired_irq[line] = value;
  endtask

  task automatic pulse(input int line, input real width_ns);
    wired_irq[line] = 1'b1;
    #(width_ns * 1ns);
    wired_irq[line] = 1'b0;
  endtask

  task automatic clear_all();
    wired_irq = '0;
  endtask

endmodule
