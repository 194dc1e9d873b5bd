.. ============================================================================
.. test_integration.rst : scan and BIST port map of irqd
.. ============================================================================

=====================================
otterburn-irqd: test integration
=====================================

``irqd`` is tested through one port on the west edge of the block. The port
loads and unloads 40 scan chains, 32 of which run through the four hardened
slices, and it starts and reads the memory BIST of all 19 SRAMs. BIST can be
started and read over AHB-Lite as well.

1 Test port
===========

Table 1.1 lists the test port. Every signal is timed on main_clk except bit 39
of test_scan_in and test_scan_out, which is timed on fabric_clk. The outside
delay of the port is given in *Integration notes*, section 2.

=========================== ===== ============ =======================================================
Port                        Dir   Clock        Function
=========================== ===== ============ =======================================================
test_mode                   in    static       1 in scan shift and capture, 0 in functional use and BIST
test_scan_enable            in    static       1 while shifting, 0 otherwise
test_scan_in[38:0]          in    main_clk     scan input of chains 0 to 38
test_scan_in[39]            in    fabric_clk   scan input of chain 39
test_scan_out[38:0]         out   main_clk     scan output of chains 0 to 38
test_scan_out[39]           out   fabric_clk   scan output of chain 39
test_bist_start             in    main_clk     a rise starts a BIST run
test_bist_select[4:0]       in    main_clk     index of the macro whose result is shown (table 3.1)
test_bist_done              out   main_clk     the last BIST run has ended
test_bist_fail              out   main_clk     the selected macro failed
test_bist_address[10:0]     out   main_clk     first failing address of the selected macro
=========================== ===== ============ =======================================================

Table 1.2 gives the value of the two static inputs in each mode.

=========== ========== ================= =====================================================
Mode        test_mode  test_scan_enable  Effect
=========== ========== ================= =====================================================
functional  0          0                 normal operation
BIST        0          0                 as functional, with a run started from the port or
                                         BIST_CONTROL
shift       1          1                 every scan flop takes its scan input
capture     1          0                 every scan flop takes its functional input
=========== ========== ================= =====================================================

While test_mode is 1, every clock gate is held open and the reset pins
main_rst_n and fabric_rst_n drive the logic directly, bypassing the reset
synchronizers. The slices then take main_rst_n from the top's synchronizer
bypass as well.

2 Scan
======

2.1 Structure
-------------

Every flop of the design is a scan flop (ASAP7 SDFH), except the flops listed
in table 2.1, which stay plain. The SDFH flop has only an inverted output, so
each scan flop inverts the data that passes through it.

=========================================== ====== ==================================================
Plain flops                                 Flops  Reason
=========================================== ====== ==================================================
the four reset synchronizers                8      cleared asynchronously, and bypassed in test_mode
the register above each slice on main_rst_n 4      cleared asynchronously with the main synchronizer
first stage of every other synchronizer     273    a chain must not end on it
two registers at each end of a slice chain  128    cut the long wires between the west port and the
                                                   slices
=========================================== ====== ==================================================

The registers of the slice chains are plain flops on main_clk, so they shift
in every mode. They add two cycles in front of each slice chain and two behind
it, and they invert like any other flop of the chain.

2.2 Shift settings
------------------

Table 2.2 gives the settings for shift. Both clocks shift at the same rate,
and no chain mixes clocks, so their phase is free.

=================== ===================== ===============================================
Signal              Shift                 Note
=================== ===================== ===============================================
test_mode           1                     held for the whole test
test_scan_enable    1                     0 for a capture cycle
main_clk            10 ns (100 MHz)       chains 0 to 38
fabric_clk          10 ns (100 MHz)       chain 39
main_rst_n          1                     low resets the logic in capture
fabric_rst_n        1                     low resets the logic in capture
all other inputs    any value             ..
=================== ===================== ===============================================

Data is taken at the rising edge. A bit applied on test_scan_in before rising
edge t appears on test_scan_out after edge t + N - 1, where N is the length of
the chain, and it stays there until edge t + N. It appears complemented when
the chain inverts (column Inverts of table 2.3), which is the case when N is
odd. A full load of the longest chain takes 588 cycles, 5.9 us.

2.3 Chain map
-------------

Table 2.3 maps the test port to the chains. A slice chain is reached through
the top's registers and enters the slice at its own scan_in bit. Chain k with
k below 32 belongs to slice ``k / 8`` (instance ``u_slice0`` to
``u_slice3``) and uses that slice's scan_in and scan_out bit ``k mod 8``.

======== ============== ============= ========== ============ ======= =========
Chain    Level          Slice port    Clock      Flops        Inverts Limit
======== ============== ============= ========== ============ ======= =========
0 to 7   u_slice0       0 to 7        main_clk   2 + 584 + 2  no      1,000
8 to 15  u_slice1       0 to 7        main_clk   2 + 584 + 2  no      1,000
16 to 23 u_slice2       0 to 7        main_clk   2 + 584 + 2  no      1,000
24 to 31 u_slice3       0 to 7        main_clk   2 + 584 + 2  no      1,000
32 to 34 top            ..            main_clk   497          yes     1,000
35       top            ..            main_clk   498          no      1,000
36, 37   top            ..            main_clk   497          yes     1,000
38       top            ..            main_clk   498          no      1,000
39       top            ..            fabric_clk 463          yes     1,000
======== ============== ============= ========== ============ ======= =========

The counts were traced and shifted by ``make test-scan`` in the routed
netlists (``6_final.v``) of slice run R9 and top run T16, with the four
slices of the top taken from the one R9 netlist (record R9 and T16). The
slice holds 4,672 scan flops in 8 chains of 584, and the top holds 3,944
scan flops in its own 8 chains. The make variables SLICE_NETLIST and
TOP_NETLIST name the netlists, and the counts above came from::

   make test-scan SLICE_NETLIST=<R9>/6_final.v TOP_NETLIST=<T16>/6_final.v

3 Memory BIST
=============

3.1 Macros
----------

The BIST controller at the top runs March C- at speed on main_clk over all 19
SRAMs. Table 3.1 gives each macro's result index, which selects it on
test_bist_select and in BIST_RESULT.

====== ================== ================= ============ ==================
Index  Instance           Macro             Words        Address range
====== ================== ================= ============ ==================
0      u_msi_table0       fakeram7_256x32   256 x 32     0 to 255
1      u_msi_table1       fakeram7_256x32   256 x 32     0 to 255
2      u_config           fakeram7_2048x39  2048 x 39    0 to 2047
3 + 4s u_sliceS.u_pending fakeram_256x128   256 x 128    0 to 255
4 + 4s u_sliceS.u_mirror  fakeram7_64x256   64 x 256     0 to 63
5 + 4s u_sliceS.u_summary fakeram7_64x256   64 x 256     0 to 63
6 + 4s u_sliceS.u_private fakeram7_128x64   128 x 64     0 to 127
====== ================== ================= ============ ==================

The three top macros share one address sequence of 2,048 words, in which the
translation tables take part while the address is below 256. The slices run
their macros in the order u_pending, u_mirror, u_summary, u_private, all four
slices at once and alongside the top's sequence. Each slice steps the
addresses itself and compares its read data locally, and it returns one
pass or fail bit a word to the controller.

3.2 Starting a run
------------------

A run is started in one of two ways, with test_mode and test_scan_enable low,
main_clk at speed and fabric_clk running:

1. on the test port, by a rise of test_bist_start. The pin is sampled on
   main_clk, so it must be low for at least one rising edge and then high for
   at least one. It may stay high, because only a rise starts a run. A pin
   that is high when main_rst_n is released counts as a rise.
2. over AHB-Lite, by writing 1 to BIST_CONTROL[0].

A start during a run is ignored. A start during the initialization sweep after
reset begins the run when the sweep has ended. The controller first waits
until no interrupt traffic is in flight, which takes a few cycles in an idle
block, and then tests every macro. When the march has ended it raises
test_bist_done, and the block sweeps every SRAM to its reset values as after
reset.

3.3 Timing
----------

Table 3.2 gives the times of a run at 850 MHz. The first two rows were
measured in the BIST simulations of section 4, and the last is set by the two
registers between test_bist_select and the result pins.

========================================== ================== ============
Interval                                   main_clk cycles    Time
========================================== ================== ============
test_bist_start rise to test_bist_done,    about 20,500       24.1 us
idle block
test_bist_done to the end of the sweep     about 2,100        2.5 us
test_bist_select change to its result      2 rising edges     ..
========================================== ================== ============

In an idle block the run took 20,491 cycles from the port and 20,496 from
BIST_CONTROL, each started 1,000 cycles after init_done (``tests/bist/run.sh
--idle 1000``). A start soon after init_done rises waits until the slices
have ended their own sweep and returned their update credits, which adds up
to about 190 cycles: a port start in the cycle after STATUS first reads
init_done took 20,680 cycles.

The test port shows results as soon as test_bist_done is high. The AHB-Lite
registers of the main domain answer ERROR from the start of a run until the
sweep has ended, so BIST_RESULT is read once STATUS shows init_done again.

3.4 Results
-----------

The results of a run are kept until the next run starts or main_rst_n is
asserted, and test_bist_done stays high until then. Table 3.3 gives where each
result is read.

=============================== =========================== ============================================
Result                          Test port                   AHB-Lite
=============================== =========================== ============================================
run ended                       test_bist_done              STATUS[2] bist_done
some macro failed               ..                          STATUS[3] bist_fail
run in progress                 ..                          STATUS[1] bist_running
macro m tested                  ..                          BIST_RESULT[m] bit 0, done
macro m failed                  test_bist_fail, select m    BIST_RESULT[m] bit 1, fail
first failing address of m      test_bist_address, select m BIST_RESULT[m] bits 26:16
=============================== =========================== ============================================

Table 3.4 gives the register addresses, which are byte offsets on
ahb_haddr. *Ports and registers*, section 6, gives the full register map.

=============== ===================== ======
Offset          Register              Access
=============== ===================== ======
0x00000         STATUS                R
0x00004         BIST_CONTROL          W
0x00040 + 4m    BIST_RESULT[m]        R
=============== ===================== ======

The first failing address is the word address in the macro, in the range of
table 3.1. In a descending element the k-th word tested is address
depth - 1 - k, and the address given is that macro address. A slice whose
element end (bist_last) is missing or early is recorded as failing at the word
where the end was expected. A macro that passes shows fail 0 and address 0.
A select of 19 or more shows fail 0 and address 0 on the port.

4 Verification
==============

4.1 Runs
--------

The scan and BIST simulations run on netlists of both levels with the kit's
cell models, written from Liberty, and with the project's SRAM models. Scan
runs in Icarus and BIST in Verilator. The netlists are the routed netlists
(``6_final.v``) of slice run R9 and top run T16, and the top's four slices
are all taken from the one R9 netlist (record R9 and T16). Table 4.1 lists
the runs and their results.

======================================================= ================= ==============================
Run                                                     Netlists          Result
======================================================= ================= ==============================
scan shift, slice, 8 chains                             slice R9          8 chains of 584, SCAN PASS
scan shift, top, 40 chains                              top T16, slice R9 40 chains as in table 2.3,
                                                                          SCAN PASS
bad input: scan, SI of flop 100 of chain 3 tied low     slice R9 copy     chain 3 breaks, SCAN FAIL
BIST without faults, started on test_bist_start         RTL               19 of 19 pass
BIST with the faults of table 4.2, by BIST_CONTROL      RTL               19 of 19 fail, each at the
                                                                          address of its fault
BIST without faults, started on test_bist_start         top T16, slice R9 19 of 19 pass
BIST with the faults of table 4.2, by BIST_CONTROL      top T16, slice R9 19 of 19 fail, each at the
                                                                          address of its fault
bad input: table 4.2 faults, index 7 expected at 129    top T16, slice R9 index 7 alone mismatches,
                                                                          BIST FAIL
bad input: stuck bit in index 13 at 37, none expected   top T16, slice R9 index 13 mismatches, BIST FAIL
======================================================= ================= ==============================

Each scan run shifts a random pattern 200 bits longer than the longest chain
through all chains at once and compares every bit that comes out after the
chain's length.

Each BIST run reads the result of every macro twice, in BIST_RESULT over
AHB-Lite and on the test port through test_bist_select. Both must show done,
the expected fail bit and the expected first failing address, which is the
address of the fault for a faulty macro and 0 for every other. STATUS
bist_fail must be set when a fault was expected. Every fault must also be
armed in exactly the instance named for it, which the run log states.

4.2 Results with a fault in every macro
---------------------------------------

The faulty run places one stuck bit in each of the 19 macros, every one at a
different address. The faults are listed in ``tests/cases/bist/faults.txt``
and include the first and last word of several macros. Table 4.2 gives each
fault and the result read back from the routed netlists. All 19 rows pass,
and STATUS reads 0x0000000D after the run (init_done, bist_done and
bist_fail).

====== ================== ============ ========== ==================== ====================
Index  Instance           Bit stuck    Injected   AHB-Lite BIST_RESULT Test port
                                       address    fail, address        fail, address
====== ================== ============ ========== ==================== ====================
0      u_msi_table0       bit 0 at 1   0          1, 0                 1, 0
1      u_msi_table1       bit 31 at 0  255        1, 255               1, 255
2      u_config           bit 38 at 1  2047       1, 2047              1, 2047
3      u_slice0.u_pending bit 127 at 0 200        1, 200               1, 200
4      u_slice0.u_mirror  bit 255 at 1 63         1, 63                1, 63
5      u_slice0.u_summary bit 0 at 0   1          1, 1                 1, 1
6      u_slice0.u_private bit 63 at 0  127        1, 127               1, 127
7      u_slice1.u_pending bit 64 at 1  128        1, 128               1, 128
8      u_slice1.u_mirror  bit 128 at 0 2          1, 2                 1, 2
9      u_slice1.u_summary bit 200 at 1 62         1, 62                1, 62
10     u_slice1.u_private bit 32 at 1  64         1, 64                1, 64
11     u_slice2.u_pending bit 5 at 0   17         1, 17                1, 17
12     u_slice2.u_mirror  bit 99 at 1  31         1, 31                1, 31
13     u_slice2.u_summary bit 100 at 0 37         1, 37                1, 37
14     u_slice2.u_private bit 17 at 0  100        1, 100               1, 100
15     u_slice3.u_pending bit 120 at 1 254        1, 254               1, 254
16     u_slice3.u_mirror  bit 1 at 1   32         1, 32                1, 32
17     u_slice3.u_summary bit 254 at 0 48         1, 48                1, 48
18     u_slice3.u_private bit 40 at 1  90         1, 90                1, 90
====== ================== ============ ========== ==================== ====================

The run without faults reads fail 0 and address 0 for all 19 macros, both
over AHB-Lite and on the test port, and STATUS reads 0x00000005. Both runs
start in the cycle after STATUS first reads init_done and took 20,680
main_clk cycles (24.32 us) to test_bist_done on these netlists, as on their
RTL. The table was produced by the command below, which runs BIST on RTL and
on the netlists and then the bad inputs of section 4.3::

   make test-bist SLICE_NETLIST=<R9>/6_final.v TOP_NETLIST=<T16>/6_final.v

4.3 Bad inputs
--------------

Each check is also run on a bad input, which it must fail. ``make
test-scan-case`` ties one scan input of a copy of the slice netlist low.
``make test-bist-case`` runs the netlist simulator twice with wrong
expectations. The first run arms the 19 faults of table 4.2 and expects
index 7 at address 129, one word above its fault. It ends BIST FAIL with one
mismatch, on the row of index 7, which reads address 128 in BIST_RESULT and on
the port. The second arms only the stuck bit of index 13 at address 37 and
expects every macro to pass, so it fails on index 13 and on STATUS bist_fail.
The case passes only when both runs fail in exactly these ways.

On R4 and T5, ``make test-scan`` took 6 minutes. The Verilator build of the
netlists took 7 minutes at two threads and that of the RTL about 1 minute.
One BIST simulation of the netlists then takes about 3 s.

Scan capture and ATPG have not been run. The time from a change of
test_bist_select to its result is not measured, because the testbench waits
four main_clk cycles before it reads the port.
