.. ============================================================================
.. r7_t14_release.rst : record of the third release run from a clean checkout
.. ============================================================================

=====================================================================
otterburn-irqd: make signoff from a clean checkout (R7, T14)
=====================================================================

1 Set-up
========

The run is ``make -j3 -k signoff`` on a clean clone of commit da33f1b, with
build/ a link to an empty folder outside the checkout, on a machine whose
build cache held nothing of the earlier runs. Commit da33f1b changes nothing
that ``make signoff`` builds or judges against 2e1bb19 (the second release
run, record R6 and T13): only the README and the records. Every flow stage
ran alone at the thread count pinned in its rules, and both sign-off runs
take ``-j 6``. The design inputs are those of commit 0a85379. It started at
01:53 and had the whole machine (15 cores, 47 GB) but for one CI trial of
11 minutes during the slice's synthesis and placement, and the slice's
parasitics run and hand-off (section 2) during the top's clock tree and
global route.

2 Slice (R7)
============

Stage times (s): yosys 106, synth 21, floorplan 77, global placement 246,
placement 118, clock tree 73, global route 314, detailed route 4,368, ECO
90, fill 20, final 190; 1 h 34 min in all.

The final database, netlist, DEF and views are bit for bit R6's (sha1 as in
record R6 and T13)::

    c36f176aa411b8ef74aeb1388dbbf1f6de23f757  6_final.odb
    a1e6e9f48fb74afc1ab48ca713350c56ef757c6f  6_final.v
    c0a50c5f54ad91eab1acc07ca1a742bf6664523c  6_final.def
    2c8084dee8142b1a98d43b50b169b27d6d737009  views/irqd_slice.lef
    c826b3e6c53b354145795f74190b6a4ad6590546  views/irqd_slice_slow.lib
    e9e36f9478b34715fc3c819d0953362296bb2251  views/irqd_slice_typical.lib
    0845ac612c2ad95ee6b943d5209a3733e627f4be  views/irqd_slice_fast.lib

The latency file reads 279.9, 206.4 and 162.6 ps (slow, typical, fast), as
in R4 to R6.

The slice's sign-off (about 14 minutes, beside the top's first stages) ends as
R4's to R6's last runs did::

    SIGNOFF OPEN irqd_slice (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +13.1 ps and hold +7.5 ps; clock latency 317.6 ps and skew 49.4 ps;
drop 0.30% (2.1 mV); 28.68 mW; 39,171 placed cells; DRC 0, LVS pass; the
record check finds every main figure within 2% of runs/signoff.csv (24 of
24). The open checks are the listed backlog miss (bench 14 of 15: 250
updates per 1,000 cycles, 500 required; record M1) and the three checks
that need every bench run to pass.

``signoff run signoff/irqd_slice.toml --only parasitics`` in a folder of
its own took 3 min 48 s and wrote the netlist, the database and the three
SPEF files that the hand-off reads. The three SPEF files are one file: the
kit has one set of extraction rules, so sign-off's corners differ in the
cells' Liberty and the derates, not in the parasitics. ``make handoff-slice
HANDOFF_DRAFT=1`` then wrote the slice's 14 views in 3 min 32 s (manifest:
run irqd_slice, verdict OPEN, commit da33f1b, draft).

3 Top (T14)
===========

Stage times (s): synth 86, floorplan 75, global placement 333, placement
93, clock tree 230, global route 540, detailed route 3,264, ECO 5,063
(clock tuning, slew repair and its detailed route), top-hold 3,093
(register window plan, slice-pin hold buffers and one detailed route), Vt
100, fill 80, final 407; 3 h 43 min in all, from 03:29 to 07:12. The detailed
route and the ECO stage took 28% and 21% longer than T13's at the same
thread counts, while the slice's detailed route took 6% less than R6's.

The databases are T13's bit for bit::

    c534324ba97a88a1ef0627980f18294ea1626c33  1_synth.odb
    c9dfae0a283f2a7daf1a6228966c2a1245320e0d  5_2_eco.odb
    4cbb1206e544d8e23931a015303c61e605a6909a  5_2_hold.odb
    64026aa87416fe755f3143076cf80275cc3d70b1  6_final.odb
    416d12518a458671f37555595a486559b5e1bc93  6_final.v
    fb4db9e730b5864805c37e5478b87e78e4224da8  6_final.def

The flow's final report gives T11's to T13's figures: setup +90.3 ps
(slow), hold +5.3 ps (fast) and +36.2 ps (slow).
The ECO stage's report reads setup +90.4 ps, hold +5.3 ps (fast) and 36
slew and capacitance misses, which the Vt stage mends, as in T13. The
register window plan of top-hold is T11's: the routed window of -17.5,
-22.9 and -26.8 ps (slow, typical, fast), seven Vt swaps and three delay
buffers, +2.4, -0.3 and -1.6 ps on the timer after them.

4 Netlist tests and the SRAM path check
=======================================

The top's final database was written at 07:12. ``make top-sram-paths``
then found 15 pin groups and no miss, as on T12 and T13. The netlist tests
(the signoff-tests part of ``make -j3 signoff``) ran beside it and ended at
07:36, every part as in R5 to R6 and T12 to T13:

- test-slice-drop-case: "slice_drop case: PASS";
- test-scan: "SCAN PASS" at both levels, the slice's 8 chains of 584 flops
  and the top's 40 chains (32 of 588 through the slices, 7 of 496 to 497
  and 1 of 463, on fabric_clk); the bad-input copy with one scan input tied
  low fails on chain 3 ("SCAN FAIL: 1 of 8 chains");
- test-bist: "BIST PASS" on RTL and on the final netlists, fault-free
  (20,679 main_clk cycles from start to done) and with a stuck bit in each
  of the 19 macros; the two bad-input runs end in "BIST FAIL: 1 mismatches"
  and "BIST FAIL: 2 mismatches" ("12 passed, 0 failed");
- test-xprop: "no unknown control output in 2826 main cycles";
- test-latency: 7 cycles from message to slice port (limit 8).

5 The top's sign-off
====================

make's own whole sign-off of the top (the signoff-top part) did not run: a
sign-off run with ``--only parasitics`` for the hand-off had been started at
07:13 in the same output folder, so make's run stopped at once ("SIGNOFF
ERROR: another run is using .../build/signoff/irqd"), and the working
session then ended. The build survived into the next session, and the same
command that make runs, ``signoff run signoff/irqd.toml -j 6 --out
build/signoff/irqd``, ran in the same checkout on the same build from 07:54
to 11:05 (sign-off 1.6d, 3 h 5 min)::

    PASS  lvs          7 of 7 items passed, 4996 s
    PASS  slack        63 of 63 items passed, 6130 s
    PASS  clocks       24 of 24 items passed, 8068 s
    PASS  drc          3 of 3 items passed, 8536 s
    OPEN  ir           0 of 2 items passed, 8922 s
            fail drop/VDD: 2.3279 % (at most 2), 16.3 mV at u_slice3 (649.08, 47.877) [open: tool: ...]
            fail drop/VSS: 2.4791 % (at most 2), 17.4 mV at u_slice1 (287.064, 47.493) [open: tool: ...]
    PASS  routing      5 of 5 items passed, 11097 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN irqd (not signed off): 28 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults

Every figure is T11's: setup +90.3 ps (slow), hold +5.3 ps (fast), +17.1 ps
(typical) and +36.2 ps (slow), the same in func, shift and bist; clock-pin
slew 54.8 ps; main_clk latency 756.3, 561.1 and 447.2 ps and fabric_clk
142.4, 99.9 and 76.2 ps (slow, typical, fast); skew 148.0 ps; port skew
37.7 ps; 29,562 placed cells, 3,882.8 um2; 135.5 mW; DRC 0 in 504 windows;
LVS pass. The record check, not applicable on T11 since runs/signoff.csv
did not yet exist, finds each of the 23 main figures within 2% of that
file. The two open checks are those of T11: the drop, a ``tool:`` row, and
levels, open while the slice's own run is open. Only the flat timing and
the drop check under the slices (section 6) ran beside it; the hand-off
(section 7) followed it. The sign-off took 2 min less than T11's.

6 Flat timing and the drop under the slices
===========================================

``make top-flat`` (flat run F9: T14 with R7, both from their sign-off
runs' netlists and parasitics, two threads a session) ran from 07:58 to
08:21 beside the sign-off and gives F8's figures in every mode and corner
(excerpt; four of nine rows and five of fifteen columns)::

    Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS  ...  Result
    func   slow         15.6        0.0       33.4        0.0  ...  ok
    func   typical      189.8        0.0       17.1        0.0  ...  ok
    func   fast        231.5        0.0        1.5        0.0  ...  ok
    shift  fast        837.6        0.0        1.5        0.0  ...  ok
    Register window, func mode, top less slices (ps, at most 10 apart): slow 4.4, typical 1.3, fast -0.3: PASS

Its first start, ahead of the sign-off's extraction, failed on the missing
SPEF files, as it should ("flat_timing: missing .../parasitics/SS.spef" for
each session, exit 2).

``make top-slice-drop`` on the sign-off run's drop folder (9 min 10 s)
gives T11's figures: at most 1.14% (VDD) and 1.02% (VSS) under the slices
with their current spread along the pins, 1.24% and 1.49% elsewhere as the
analysis solved it; PASS on both nets.

``make top-image-final`` and ``make slice-image-final`` on T14 and R7 draw
the committed pictures byte for byte.

7 Hand-off
==========

``make handoff HANDOFF_DRAFT=1`` in the same checkout (11:05 to 11:16,
10 min 41 s) wrote both levels' views from R7's and T14's sign-off runs and
flow databases, 14 views a level, each manifest naming run, verdict (OPEN),
the checks not passed (slice: bench, coverage, gatesim, mutants; top: ir,
levels), commit da33f1b and draft. The slice's LEF and Liberty are the flow
views of R6 and R7 bit for bit (sha1 in section 2). The top's latency file
reads T11's figures: main_clk 746.6, 554.7 and 442.7 ps, fabric_clk 123.4,
88.6 and 68.6 ps (slow, typical, fast). sha1 of the top's abstract and
models::

    74604c8810bb56f2675b5da304cf565305550dcc  irqd.lef
    6f3147151e881545b520f53580d240ec835a77c9  irqd_slow.lib
    90450e8d36983f4a378012442aaef843130ecea5  irqd_typical.lib
    87443dd2f8bf83e8538e209e937a45d32680faf7  irqd_fast.lib

T11's hand-off build is gone, so these were not compared with T11's views.

8 What the run leaves open
==========================

With sections 4 to 7, the third release run has made every figure of the
README's Table 1 that ``make signoff`` makes, from one clean checkout and
one build, in two parts: make's run up to the top's sign-off, and the top's
sign-off, flat timing, drop check under the slices and hand-off run by hand
with make's own commands. Both levels end in SIGNOFF OPEN, on the items
listed in the README. ``signoff run signoff/NAME.toml --release`` has not
been run, since items are open at both levels.

The machine's memory in use peaked at 29.1 GB during the flow (sampled
each minute) and at 35 GB during the top's sign-off (read by hand during
its power and drop checks).
