.. ============================================================================
.. r9_t16_fault_mends.rst : record of the layout of the revision after 1.1
.. ============================================================================

=====================================================================
otterburn-irqd: both levels laid out again after 1.1 (R9, T16)
=====================================================================

1 Cause
=======

The revision after release 1.1 changes the RTL of both levels, the top's
mode SDCs and the top's flow scripts (README, "Revision after release
1.1"): the slice compares its winner and each direct-delivery SET with the
core's delivery queue, the top's table arbiter, init sweep and line
synchronizers change, a register above each slice drives its main_rst_n,
both sides of the top's SRAM collars are timed and the top SRAMs' checks
take the 10% check derate. No earlier database could be reused: the
machine's build cache was empty at the start of the working session, so
both levels are laid out from synthesis with the committed flow.

2 Slice area
============

The first form of the slice's compare checked every candidate of the
winner tree (five per core) against the two queue entries. Synthesis grew
from 9,618.7 um2 (40,295 cells, commit 1c02e63) to 10,002.7 um2 (43,220
cells), and the floorplan check of the landing checks failed on global
placement::

    MISS  utilization            55.0% of 9952 um2 outside the macros (cells 5473 um2), target 54%

Global route of that run (killed in detailed route) had 260 ps of setup
slack on every core's winner_request, so the compare was moved after the
tree, on the winner alone. Synthesis copied the tree to meet the request
register's timing and grew further, and the check failed again::

    MISS  utilization            55.7% of 9952 um2 outside the macros (cells 5541 um2), target 54%

Two variants were synthesized beside each other: the SET's compare alone
(9,675.5 um2, 40,461 cells, so 56.8 um2 for the direct-delivery compare)
and the SET's compare with the registered winner compared to the
registered entries, the request leaving the core being the registered
request less that compare (9,847.5 um2, 42,056 cells). The second is what
is built (commit 9e33c08). The bench passes with it as before, and the
SET's compare alone fails the slice's requeue run ("ACTIVATE of ID 777 at
core 3 while its earlier ACTIVATE is unacknowledged"), so the run sees the
winner's compare. The landing checks of 9e33c08 read::

    ok    utilization            53.7% of 9952 um2 outside the macros (cells 5344 um2), target 54%

Table 2.1: the slice's compare at synthesis and global placement

=========================================== ============ ====== ==============
Form                                        Area (um2)   Cells  Utilization
=========================================== ============ ====== ==============
none (1c02e63)                              9,618.7      40,295 ..
every candidate and the SET                 10,002.7     43,220 55.0%
winner ahead of its register and the SET    10,067.2     44,347 55.7%
SET alone (variant, not built)              9,675.5      40,461 ..
registered winner and the SET (9e33c08)     9,847.5      42,056 53.7%
=========================================== ============ ====== ==============

3 Slice (R9)
============

R9 is the slice's flow on commit 9e33c08 with the detailed route on eight
threads of its own (SLICE_ROUTE_CORES). Its first start (18:31) stopped in
global route, after the repair there::

    [INFO RSZ-0038] Inserted 14 buffers in 8 nets.
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire6821
    [ERROR DPL-0036] Detailed placement failed.

The stage was replayed on its input database up to the same legalizer call.
Repair had put a BUFx16f (wire6820 in the replay) on a 90 um net from an
AND2x6 in the loop column to 13 loads in the summary column, at (84.9,
89.1), on u_mirror; the nearest row lay beyond the legalizer's default
reach (500 sites and 100 rows, about 27 um each way). Called again with
``-max_displacement {3000 300}`` the legalizer placed it at (49.5, 88.8),
west of the mirror. A pre-global-route hook (flow/irqd_slice/pre_grt.tcl,
commit fb1103e) gives the stage's legalizer calls that reach, and the stage
then ended in 262 s with setup +5.7 ps and hold +9.8 ps (fast).

The rest of R9 ran on fb1103e's flow. Stage times (s): yosys 82, synth 12,
floorplan 49, global placement 178, placement 83, clock tree 51, global
route 262, detailed route 2,041 (eight threads), ECO 1,905, fill 18, final
181; 1 h 21 min in all. The ECO found setup at -20.7 ps on the routed
database (u_update_queue.owed[1]), made 11 Vt swaps and split one net for
slew, and routed the whole block again on four threads, which is most of
its time::

    [INFO FLW-0940] eco: routed setup WNS -20.7 ps, hold WNS 5.0 ps, 2 slew and cap misses
    [INFO FLW-0946] eco: 11 Vt swaps, setup WNS 12.7 ps, hold WNS 5.0 ps
    [INFO FLW-0942] eco: 35 nets to route again

Commit 5754097 changes only a comment in pre_grt.tcl. ``make -j3 signoff``
in the same checkout at ad73102 ran global route again, since its input's
content changed, and wrote 5_1_grt.odb bit for bit
(fd1c47f1fb8bbc92b1067b77bab75cf2b12bb3d8), so every later stage was up to
date.

Table 3.1 gives R9 against R8, the slice of release 1.1.

============================================ ================ ================
Figure                                       R8 (d27984c)     R9 (9e33c08)
============================================ ================ ================
synthesized cells (sign-off)                 40,291           42,052
cell area, sign-off (um2)                    5,236.0          5,478.7
utilization, global placement                ..               53.7%
utilization, routed (check_floorplan.py)     53.1% (R4)       55.6%
setup WNS, sign-off (ps)                     +13.1            +7.1
hold WNS, sign-off, fast (ps)                +7.5             +4.5
wire length (um)                             310,213          335,659
power, workload at typical (mW)              18.98            19.15
SRAM paths, worst setup and hold (ps)        +77.6, +8.7 (R5) +80.2, +5.0
clock skew at slow (ps)                      49               51.4
SLVT share                                   15.9% (R5)       14.7%
============================================ ================ ================

The routed utilization of 55.6% lies above the 54% at which the outline was
derived at RTL freeze. The floorplan check of the landing checks measures
it at global placement (53.7%) and passes; the die area is a locked limit,
so the outline is unchanged, and the routed figure is listed as a miss of
the freeze target in the README.

4 Slice sign-off
================

``make -j3 signoff`` ran the slice's sign-off on R9's final database at
20:30. It failed on its record check alone, since the figures above moved
beyond 2% of runs/signoff.csv::

    fail cell_area_um2: 5478.7, recorded as 5236 (within 105)
    fail synth_cells: 42052, recorded as 40291 (within 806)
    fail wire_length_um: 3.3566e+05, recorded as 3.1021e+05 (within 6.2e+03)

That stopped make from starting the top's sign-off; the top's flow, already
running beside it, went on. ``signoff run signoff/irqd_slice.toml --record``
wrote R9's figures (commit c1630ab) and ended in SIGNOFF OPEN: 23 passed,
open on bench, coverage, mutants and gatesim, each under the backlog run
alone (250 updates per 1,000 cycles, as before). Every other bench run,
requeue among them, passes on the RTL and on the synthesized and final
netlists at every seed. The lock check had no reference in the run's
checkout and was not applicable. With the reference in place, a plain
``signoff run signoff/irqd_slice.toml -j 6`` on the same database (21:00 to
21:13, beside the top's flow) ended in SIGNOFF OPEN with 25 passed, the
lock check and the record check (24 of 24) among them. Its report is the
one that the top's sign-off reads.

``make test-scan-slice test-scan-case`` on R9's final netlist (21:50, in
the same checkout) passed: eight chains of 584 flops each shift through
("SCAN PASS"), and the copy with one scan input tied low fails at that
chain ("SCAN FAIL: 1 of 8 chains"), as it must. The top's scan, BIST,
four-state and latency tests on T16's netlist follow in section 6.

In the second working session, ``make -k -j3 signoff-slice ...`` (section
5) ran the slice's sign-off again on the same database (about 12 minutes,
beside the top's ECO stage):
SIGNOFF OPEN, 25 passed, open on bench, coverage, mutants and gatesim under
the backlog run alone, every figure as above.

5 Top (T16)
===========

T16 is the top's flow of ``make -j3 signoff`` on R9's views, started at
20:30 beside the slice's sign-off. Stage times (s): synth 61, floorplan 64,
global placement 286, placement 76, clock tree 188, global route 487 (no
overflow), detailed route 2,600 (0 violations).

Table 5.1 gives T16's flow reports by stage (setup WNS at slow, hold WNS
at fast).

==================== ============ ============
Stage                Setup (ps)   Hold (ps)
==================== ============ ============
placement            +82.6        +0.5
clock tree           +80.8        +25.0
global route         +10.9        +24.1
==================== ============ ============

The ECO stage (from 21:39) tuned the clock balance by 11 Vt swaps, which
left the top's registers 14.3 ps from the slices' at the worst corner on
the views' figures (the register window step of top-hold follows), found
setup +127.0 ps and hold +4.6 ps on the routed database and split one net
for slew::

    [INFO FLW-0950] clock_tune: 11 swaps, worst corner 48.3 ps before, 14.3 ps after
    [WARNING FLW-0951] clock_tune: registers and slices still 14.3 ps apart
    [INFO FLW-0940] eco: routed setup WNS 127.0 ps, hold WNS 4.6 ps, 2 slew and cap misses
    [INFO FLW-0942] eco: 2 nets to route again

Its detailed route of the whole block on four threads (259 violations
after the first pass, 177 at 40% of the second at 22:21) had not ended
when that working session stopped, which ended the run.

``make -k -j3 signoff-slice signoff-top-built signoff-tests`` in the same
checkout, pulled to commit 0c1b3f9 (documents, records and the ECO stage's
thread count changed since ad73102), resumed at the ECO stage at 22:53;
every earlier stage of both levels was up to date. The ECO stage now gives
its detailed route the route's eight threads (TOP_ROUTE_CORES). It found
the same figures and the same two nets as before, and its whole-block
route went from 259 violations to 99, 99, 2, 2 and 0 in 34 min 49 s.
Stage times (s): ECO 2,410, top-hold 2,320 (its route 32 min 49 s, eight
threads), top-vt 72, fill 75, final 349; the final database was written at
00:19.

The window step of top-hold, on the ECO database at slow, typical and
fast with WINDOW_SLICE_EXTRA, chose 21 Vt swaps in the top's register tree
and 4 delay buffers before it, and the slice-pin hold step added 5 delay
buffers at 5 slice pins below its 15 ps margin::

    [INFO FLW-0982] window: registers less slices (ps) as routed: slow -9.7, typical -19.4, fast -25.4
    [INFO FLW-0984] window: 21 Vt swaps and 4 delay buffers, registers less slices (ps): slow -3.2, typical -0.7, fast 2.3
    [INFO FLW-0973] pin_hold: 5 delay buffers, setup WNS 121.4 ps, hold WNS 5.1 ps
    [INFO FLW-0974] pin_hold: 15 nets to route again
    [INFO FLW-0964] vt_eco: 1 Vt swaps, worst clock-pin slew at typical 57.0 ps
    [INFO FLW-0966] vt_eco: setup 119.1 ps (slow), hold 5.1 ps (fast), 40.7 ps (slow), 0 slew and cap misses

The final report (build/irqd/final_summary.rpt) gives 30,085 cells of the
top's own, 3,940.4 um2 of cell area, setup +119.1 ps (slow), hold +5.1 ps
(fast) and +40.7 ps (slow). The main_clk registers arrive at 797.3 ps on
average at slow (spread 160.0 ps), and the slices' main_clk pins at 490.7
to 494.3 ps. sha1 of the final databases: T16 6_final.odb
0dd3ef4a6f505eb697434637e195fbd64eb1adfb, 6_final.gds
4e8e57b8057b71880b439244ea6e29320ee8dc24; R9 6_final.odb
003e748cd86a6cff009accc3e44a31e9566dcb0e, 6_final.gds
46aafa008fc64319465c21a7bc8e989f4f731e69.

Table 5.2 gives T16 against T15, the top of release 1.1, from the flows'
final reports.

==================================== ================ ================
Figure                               T15 (d27984c)    T16 (0c1b3f9)
==================================== ================ ================
cells of the top's own               29,562           30,085
cell area (um2)                      3,882.8          3,940.4
setup WNS, slow (ps)                 +90.3            +119.1
hold WNS, fast (ps)                  +5.3             +5.1
hold WNS, slow (ps)                  +36.2            +40.7
==================================== ================ ================

The layout picture of T16 with R9 (``make top-image-final``) is
doc/images/irqd_final.png.

Before R9's views existed, the top's global placement was tried on views
written from R9's first floorplan (a slice without cells, outside the
run). It stopped in the timing-driven repair, on this revision and on
commit 1c02e63 alike::

    [CRITICAL RSZ-2008] buffering pin input576/Y: wire step options empty

input576 is the port buffer of test_bist_start. With the placement
unchanged but timing-driven mode off the stage ended; with R9's routed
views T16's global placement ended in 286 s. The cause was not looked
into further.

6 SRAM paths and netlist tests
==============================

``make top-sram-paths`` on T16's final database (part of make's run above)
reads the top's func SDC, with the 10% check derate on both top SRAMs and
no case analysis on the collars' mode registers, and reports the collar
select as a pin group of its own::

    check_sram_paths: 18 pin groups, 0 misses, report in .../build/irqd/sram_paths.rpt

Excerpt of the report (slack in ps)::

    Macro              Check early  Check late
    fakeram7_2048x39          1.10        1.10
    fakeram7_256x32           1.10        1.10

    Collar                 Macro              Pins     Side     Setup slow   Hold slow  Setup fast   Hold fast
    u_config               fakeram7_2048x39   addr_in  input         140.0       127.2       627.0        25.3
    u_config               fakeram7_2048x39   select   select        453.4       182.6       739.6        68.0
    u_msi_table0           fakeram7_256x32    select   select        379.1       243.4       719.6        78.6
    u_msi_table1           fakeram7_256x32    wd_in    input         444.3        89.1       769.5         6.5
    u_msi_table1           fakeram7_256x32    select   select        448.5       203.7       764.1        67.1

The worst setup is +140.0 ps (u_config address, slow) and the worst hold
+6.5 ps (u_msi_table1 write data, fast). The select, timed now in func
mode, has at least +379.1 ps of setup and +67.1 ps of hold. The slice's
check on R9 (``make slice-sram-paths``, rerun in the same make run) read 8
paths and no miss, as in section 3.

The netlist tests ran after the top's final stage in the same make run
(``signoff-tests``), on the final netlists of R9 and T16, beside the top's
sign-off:

- ``make test-slice-drop-case``: the drop script passes on its good case
  and fails on its bad one ("slice_drop case: PASS").
- ``make test-scan``: the slice's 8 chains of 584 flops and the top's 40
  chains (32 through the slices, 2 + 584 + 2 flops; the top's own 497,
  497, 497, 498, 497, 497, 498 and 463) shift through ("SCAN PASS" at
  each level); the broken-chain copy fails at chain 3 ("SCAN FAIL: 1 of 8
  chains").
- ``make test-bist``: on the RTL and on the netlists, the run without
  faults passes on all 19 macros and the run with a stuck bit in every
  macro finds each at its address, over AHB-Lite and on the test port;
  both take 20,680 main_clk cycles from the start to test_bist_done (one
  more than release 1.1's 20,679, with the register above each slice).
  The two bad expectations fail as they must ("BIST FAIL: 1 mismatches",
  "BIST FAIL: 2 mismatches").
- ``make test-xprop``: no unknown control output in 2,826 main cycles.
- ``make test-latency``: 7 cycles from message to slice port (limit 8) in
  all eight samples.

7 Flat timing (F12)
===================

``make top-flat`` (F12) timed T16 with R9 flat, from their sign-off runs'
netlists and parasitics (the top's extracted at 00:39 by the sign-off
running beside it), two threads a session, from 01:01 to 01:25::

    Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS  Cross setup WNS  Cross hold WNS  Result
    func   slow          7.1        0.0       37.4        0.0             10.5            50.7  ok
    func   typical     222.4        0.0       19.6        0.0            294.4            22.7  ok
    func   fast        257.3        0.0        1.3        0.0            387.1             1.3  ok
    shift  fast        805.8        0.0        1.3        0.0           7795.7             1.3  ok
    Register window, func mode, top less slices (ps, at most 10 apart): slow -0.4, typical 0.7, fast 3.1: PASS

(Excerpt: four of nine rows and eight of fifteen columns; bist gives
func's figures.) Setup and hold are met in every mode at every corner.
The worst setup, +7.1 ps at slow, is R9's own; the worst hold, +1.3 ps at
fast, is the path from u_slice1's update_credit register to
slice_scan_out_band[15] in the top (F8 to F11: +1.5 ps on the same kind of
path out of u_slice3). The register window is within 3.1 ps at every
corner, with WINDOW_SLICE_EXTRA as measured on T10 with R4's views, so that
allowance still holds for R9's views.

8 Slice models against flat timing (F13)
========================================

``make top-model-tolerance`` (F13) timed T16 with R9 in func mode twice a
corner, once with R9's timing models and once flat, from the same sign-off
folders as F12 (01:28 to 01:50)::

    Corner   Session  Setup WNS   Hold WNS   Pins  Peak MB  Time s  Result
    slow     model        119.1       40.7    932     1126      50  ok
    slow     flat           7.1       37.4    932     2957     276  ok
    fast     model        257.3        5.1    932     1125      48  ok
    fast     flat         257.3        1.3    932     2907     267  ok

By port group (flat less model, ps, min mean max; excerpt at slow)::

    Group          Dir     Pins Untimed  Setup slack           Hold slack            ...  Slew max
    bist_*         input     28       0  -109.2  -81.1  -56.3    -2.5  +22.5  +51.0  ...     509    509
    notify_*       input      4       0   -90.0  -55.5  -27.8   -16.3   +7.8  +38.9  ...     398    398
    scan_*         output    32       0    -6.7   +7.0  +11.1   -34.5  -25.7  -12.0  ...     112    134
    test_mode      input      4       4      ..     ..     ..      ..     ..     ..  ...    2259   2281
    main_rst_n     input      4       0   -22.8  -21.1  -19.6   -20.3  -19.7  -19.0  ...      23     23

The slice's main_rst_n pins, driven now by the register above each slice,
see at most 23 ps of slew at slow (F10 on T14 and R7: up to 331 ps on one
slice). Fifteen slice inputs still see more than the kit's 320 ps at slow:
test_mode on all four slices (1.27 to 2.28 ns, static in func mode), ten
bist_* inputs (343 to 509 ps: bist_background on u_slice0, 1 and 3,
bist_select on u_slice0 and 1, bist_valid on u_slice0, bist_op on
u_slice3) and notify_credit on u_slice3 (398 ps). The models are
optimistic by up to 109.2 ps of setup at slow (bist_* inputs; F10: 106.4)
and by up to 34.5 ps of hold out of the slices (scan_* outputs; F10:
29.1). Flat timing (F12) still meets setup and hold at every corner.

9 Top sign-off
==============

``signoff run signoff/irqd.toml -j 6 -v --record`` on T16's final database,
in the same checkout and build, started at 00:20, once the top's final
stage had ended, and ran beside the netlist tests, F12 and F13. Its checks
ended as follows (seconds from its start)::

    PASS  size         2 of 2 items passed, 115 s
    PASS  bench        16 of 16 items passed, 301 s
    PASS  coverage     3 of 3 items passed, 342 s
    PASS  gatesim      24 of 24 items passed, 451 s
    PASS  mutants      2 of 2 items passed, 1209 s
    PASS  lvs          7 of 7 items passed, 1683 s
    PASS  crossings    12 of 12 items passed, 4961 s
    PASS  power        4 of 4 items passed, 6085 s
    PASS  drc          3 of 3 items passed, 6236 s
    PASS  slack        69 of 69 items passed, 7440 s
    PASS  ir           2 of 2 items passed, 8409 s
    PASS  clocks       24 of 24 items passed, 9613 s
    PASS  routing      5 of 5 items passed, 11770 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN irqd (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

It took 3 h 20 min. levels stays open while the slice's own run is open;
every other check passes. With ``--record`` the record check wrote T16's
23 figures to runs/signoff.csv and compared none. The machine's memory in use, read seven times during the
run (not sampled continuously), was at most 35 GB.

Its figures: setup +119.1 ps (slow), hold +5.1 ps (fast), +19.7 ps
(typical) and +40.7 ps (slow), the same in func, shift and bist; no slew or
capacitance miss (worst data slew 285 ps at slow); clock-pin slew at
typical 48.7 ps (limit 60 ps; T15 54.8 ps); main_clk port skew 47.6 ps
(limit 58.8 ps); 90.29 mW in the workload run at typical, each slice
counted with R9's 19.15 mW; drop 1.55% (VDD, at u_slice3) and 1.66% (VSS,
at u_slice1) against 2%; DRC 0 in 504 windows; LVS pass. The bench's runs
took 41 s, with the netlist tests beside them, and sign-off notes that
over 40 s makes its gate-level and mutant runs slow. Mutants: 29 of 30 and
19 of 20 caught, one more proved equivalent in each draw, the survivors
those of the verification document (29 and 91); coverage 96.4% of lines
and 95.6% of branches.

10 Drop under the slices and hand-off
=====================================

After the top's sign-off, ``make top-slice-drop`` on its drop analysis
(03:41 to 03:48) passed: with each slice's current spread along its supply
pins, at most 0.76% (VDD, u_slice3) and 0.68% (VSS, u_slice3) under the
slices, and 0.83% (VDD) and 1.00% (VSS) everywhere else as sign-off solved
it. ``make handoff HANDOFF_DRAFT=1`` beside it (03:41 to 03:52) wrote 14
views of each level from R9's and T16's sign-off runs; both manifests name
verdict OPEN, commit 0c1b3f9 and DRAFT::

    irqd_slice: run irqd_slice, verdict OPEN, commit 0c1b3f9, 14 views, DRAFT
    irqd: run irqd, verdict OPEN, commit 0c1b3f9, 14 views, DRAFT

The views' insertion delays (ps, slow, typical, fast): main_clk 739.9,
555.7, 448.8 and fabric_clk 119.3, 85.8, 66.6 at the top; main_clk 281.2,
207.8, 163.9 in the slice. The integration notes take their latency,
power, drop and model tables from T16, R9 and F13.
