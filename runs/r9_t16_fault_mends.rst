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
four-state and latency tests need T16's netlist and have not run.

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
