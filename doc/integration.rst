.. ============================================================================
.. integration.rst : notes for integrating irqd into the chip
.. ============================================================================

==================================
otterburn-irqd: integration notes
==================================

1 Levels and views
==================

``irqd`` is delivered as one hard block, the top level with four placed copies
of the hardened slice ``irqd_slice``. The chip sees only the top's ports,
which are specified in *Ports and registers*, section 2. The slice views are
handed over as well, because the chip's test integration and its flat timing
need them.

Table 1.1 lists the hand-off views. Those built by make come from a clean
checkout with the targets named. The routed runs behind them are listed in
the run table.

============================ =========== ================================================== ==========================
View                         Level       Form                                               State
============================ =========== ================================================== ==========================
abstract                     irqd_slice  LEF, obstructing M1 to M6 over the outline         ``make slice-views``
timing model                 irqd_slice  Liberty, one file for each corner (slow, fast,     ``make slice-views``, one
                                         typical), and the insertion delay at each corner   session a corner
port budgets                 irqd_slice  *Port budgets*, and the slice's SDC for each mode  in the repository
assembled layout             irqd        GDS with the four slices merged                    ``make top-final``
abstract and timing model    irqd        LEF, and Liberty for each corner                   not built
BIST and scan port map       irqd        test port signals, chain numbers and clocks, macro *Test integration*
                                         indices
netlist                      both        Verilog                                            ``make slice-final``,
                                                                                            ``make top-final``
parasitics                   both        SPEF, one extraction that serves every corner      ``make slice-final``,
                                                                                            ``make top-final``
constraints                  both        SDC for func, shift and bist                       in the repository
============================ =========== ================================================== ==========================

Every figure that rests on the SRAMs' Liberty, which has a typical view only,
is an estimate, and so is every view timed with it.

2 Clocks and resets at the boundary
===================================

main_clk (850 MHz) and fabric_clk (500 MHz) are asynchronous to each other
and enter in the middle of the north edge. The cluster links are synchronous
to main_clk, so each core cluster's link logic runs on the same main_clk. The
messages and AHB-Lite are synchronous to fabric_clk. Table 2.1 gives the part
of each cycle that the chip outside the block may use, as the top's
constraints state it.

====================== ============== ======================
Ports                  Clock          Outside delay
====================== ============== ======================
cluster links          main_clk       530 ps
test port              main_clk       470 ps
messages               fabric_clk     1.1 ns
AHB-Lite               fabric_clk     0.8 ns
====================== ============== ======================

Bit 39 of test_scan_in and test_scan_out belongs to the fabric_clk chain, and
in shift mode both clocks run at 10 ns. The wired lines are asynchronous. A
wired line must hold each level for at least two main_clk cycles to be
sampled.

main_rst_n and fabric_rst_n are asynchronous and active low. Either may be
asserted alone or with the other, for at least 20 ns with both clocks running
(*Ports and registers* 3.2). The core clusters must be reset whenever
main_rst_n is asserted, because the slices' link credit counters start from
zero.

3 Cluster link start-up
=======================

Each cluster link carries one 64-bit flit per valid cycle in each direction,
with one credit per freed buffer entry (*Ports and registers* 7). After main
reset it starts in this order:

1. main_rst_n is released. The slice leaves reset a few main_clk cycles later,
   and every credit counter on both sides is zero.
2. The slice sweeps its SRAMs in 256 cycles and then returns four credits on
   clusterS_rx_credit, one for each entry of its receive buffer.
3. The cluster returns one credit for each entry of its own receive buffer, up
   to 15, on clusterS_tx_credit. It must not return them before the slice's
   first credit has arrived, because a credit sent while the slice is still in
   reset is lost.
4. The slice sends ACTIVATE only while it holds a credit, and the cluster sends
   ACKNOWLEDGE, END, PRIVATE_SET and PRIVATE_CLEAR only while it holds one.

Shared interrupts are delivered only after the u_config sweep (2,048 cycles)
has ended and software has programmed the tables. A BIST run leaves the link
credits as they are. Flits that the cluster sends during a run are dropped
and their credits returned.

4 BIST
======

4.1 Effect on the block
-----------------------

A BIST run tests all 19 SRAMs at speed and destroys their contents. Every
pending interrupt, activation and delivery queue entry is discarded, and the
tables are swept to their reset values (disabled, invalid, priority 127) when
the run ends. Software must therefore program TRANSLATION, CONFIG and PRIVATE
again after every run. Message sources should be stopped and interrupts masked
at the cores before a run. Messages offered during a run wait in the FIFO and
are then looked up in the invalid translation tables, which reject them.
Wired-line changes during a run are sent after the sweep against the swept
entries and pend at core 0 until software programs them. A run takes about
27 us at 850 MHz, the sweep that follows it included, and up to seven macros
are active at once (*Specification*, section 11.2).

4.2 From software
-----------------

1. Write 1 to BIST_CONTROL[0].
2. Read STATUS until bist_done is 1 and init_done is 1. STATUS can be read
   throughout, while every main-domain register answers ERROR until the sweep
   after the run has ended.
3. Read BIST_RESULT[0] to BIST_RESULT[18]. Each gives done, fail and the first
   failing address of one macro, indexed as in *Ports and registers* 6.2.
4. Program the tables again.

The results are kept until the next run starts or main_rst_n is asserted.

4.3 From the test port
----------------------

1. Hold test_mode and test_scan_enable low and run main_clk at speed.
2. Raise test_bist_start. A rise during a run is ignored, and one during the
   sweep after reset starts the run when the sweep has ended.
3. Wait for test_bist_done.
4. For each macro index m from 0 to 18, drive test_bist_select with m and read
   test_bist_fail and test_bist_address.

5 Scan
======

The 40 chains are reached from the west test port. Chains 0 to 31 run through
the slices, 8 each, chains 32 to 38 through the top on main_clk and chain 39
through the top on fabric_clk (*Ports and registers* 2). No chain holds more
than 1,000 flops, so a full load takes at most 10 us at the shift rate of
100 MHz. Shift with test_mode and test_scan_enable high and both clocks at
10 ns.
