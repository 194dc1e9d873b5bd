.. ============================================================================
.. r8_t15_release.rst : record of the release run of release 1.1
.. ============================================================================

=====================================================================
otterburn-irqd: make signoff from a clean checkout of 1.1 (R8, T15)
=====================================================================

1 Set-up
========

The run is ``make -j3 signoff`` on a clean clone of commit d27984c (release
1.1), with build/ a link to an empty folder outside the checkout and the
commit checked out detached. Against release 1.0's third release run
(record R7 and T14, commit da33f1b), d27984c changes what sign-off reads
for the SRAMs' power (``make sram-views``, which ``make signoff`` now runs
ahead of the slice's views) and the sign-off configurations' SRAM Liberty
names, and nothing that the flow builds. The design inputs are those of
commit 0a85379. Every flow stage runs alone at the thread count pinned in
its rules, and both sign-off runs take ``-j 6``. Nothing else was started
into the run's build folder; other work on the machine during the run is
named where it overlapped.

The run spans working sessions, since it takes longer than one. Each stop
of a session ends it; each part is the same command, ``make -j3 signoff``,
started again in the same checkout and build, with ``git status`` clean
and HEAD at d27984c, and make resumes from the run's own stage stamps. A
stage that a stop cut short has no stamp and runs again whole.

Table 1: parts of the run

====== ====================== ====================== ==========================================
Part   Start                  End                    Reached
====== ====================== ====================== ==========================================
1      Dec 26 18:57           Dec 26 19:13 (stop)    slice to its clock tree; global route cut short
2      Dec 26 19:26           Dec 27 01:15 (stop)    slice and its sign-off; top's flow; top sign-off cut short
3      Dec 27 01:26           Dec 27 06:45 (exit 0)  netlist tests, slice's sign-off again, top's sign-off, flat timing, drop under the slices
====== ====================== ====================== ==========================================

2 Slice (R8)
============

Part 1 ran the slice's stages from synthesis to the clock tree (s): yosys
134, synth 20, floorplan 69, global placement 250, placement 142, clock
tree 76. Part 2 found them up to date, ran sram-views again (its check:
"PASS, 0 of 5 views fail") and went on: global route 363 (run again
whole), detailed route 5,047, ECO 100, fill 21, final 217. The slice's
flow took 1 h 45 min of stage time in all (R7: 1 h 34 min); its detailed
route took 16% longer than R7's at the same thread count.

The final database, netlist, DEF and views are R7's bit for bit::

    c36f176aa411b8ef74aeb1388dbbf1f6de23f757  6_final.odb
    a1e6e9f48fb74afc1ab48ca713350c56ef757c6f  6_final.v
    c0a50c5f54ad91eab1acc07ca1a742bf6664523c  6_final.def
    2c8084dee8142b1a98d43b50b169b27d6d737009  views/irqd_slice.lef
    c826b3e6c53b354145795f74190b6a4ad6590546  views/irqd_slice_slow.lib
    e9e36f9478b34715fc3c819d0953362296bb2251  views/irqd_slice_typical.lib
    0845ac612c2ad95ee6b943d5209a3733e627f4be  views/irqd_slice_fast.lib

The latency file reads 279.9, 206.4 and 162.6 ps (slow, typical, fast), as
in R4 to R7.

The slice's sign-off (``signoff run signoff/irqd_slice.toml -j 6 --out
build/signoff/irqd_slice``, sign-off 1.6d, 21:08 to 21:21, beside the top's
first stages) ends as S1 did::

    SIGNOFF OPEN irqd_slice (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure is S1's: setup +13.1 ps (slow), hold +7.5 ps (fast), clock
latency 317.6 ps, skew 49.4 ps, port skew 15.7 ps; 18.98 mW (SRAMs 8.01
mW); drop 0.27% (1.9 mV); 39,171 placed cells; DRC 0, LVS pass. The record
check, not applicable in S1, whose run wrote runs/signoff.csv
(``--record``), finds each of the 24 main figures within 2% of that
file. The open checks are the listed backlog miss (bench 14 of 15:
250 updates per 1,000 cycles, 500 required; record M1) and the three
checks that need every bench run to pass; the reason texts are those of
d27984c's signoff/pending.

make's slice sign-off leaves no stamp, so part 3 ran it again, from 01:31
to 01:45, beside the netlist tests, after the first sub-make had written
the slice's views again bit for bit (section 4). It ended with the same
verdict line, the same 25 passed and the same figures line
(power_mw=18.985, setup_slack_ns=0.013068, hold_slack_ns=0.007473); the
record check again passed 24 of 24.

3 Top (T15)
===========

Part 2 ran the top's flow after the slice's views, from 21:08 to 00:50.
Stage times (s): synth 90, floorplan 83, global placement 378, placement
116, clock tree 245, global route 511, detailed route 2,671, ECO 5,069
(clock tuning, slew repair and its detailed route), top-hold 3,453
(register window plan, slice-pin hold buffers and one detailed route), Vt
110, fill 101, final 410; 3 h 41 min in all (T14: 3 h 43 min).

The databases are T14's bit for bit::

    c534324ba97a88a1ef0627980f18294ea1626c33  1_synth.odb
    c9dfae0a283f2a7daf1a6228966c2a1245320e0d  5_2_eco.odb
    4cbb1206e544d8e23931a015303c61e605a6909a  5_2_hold.odb
    64026aa87416fe755f3143076cf80275cc3d70b1  6_final.odb
    416d12518a458671f37555595a486559b5e1bc93  6_final.v
    fb4db9e730b5864805c37e5478b87e78e4224da8  6_final.def

The flow's final report gives T11's to T14's figures: 29,562 own cells,
3,882.8 um2, setup +90.3 ps (slow), hold +5.3 ps (fast) and +36.2 ps
(slow). ``make top-sram-paths`` then found 15 pin groups and no miss
("check_sram_paths: 15 pin groups, 0 misses"), as on T12 to T14.

The machine's memory in use, sampled each minute, peaked at 27.7 GB during
the top's flow, with the slice's sign-off beside its first stages, and at
31.5 GB while a CI trial of the project (a clean clone of commit 67cea01 in
a folder and build of its own, 16 min) ran beside the top's ECO stage and
top-hold, from 23:48 to 00:04. Nothing of it wrote into the run's build.

4 Netlist tests and the SRAM path check
=======================================

make's top sign-off and the netlist tests (the signoff-tests part) started
at 00:50 in part 2 and were cut short by the stop that ended it, at about
01:15. By then the drop case, scan at both levels and BIST's fault-free and
stuck-bit runs had passed; BIST's bad-input runs, test-xprop and
test-latency had not ended. These tests leave no stamp, so part 3 ran them
all again, from about 01:32 to about 01:52, beside the slice's sign-off
(run again, section 2) and the top's. Part 3's results:

- test-slice-drop-case: "slice_drop case: PASS"; its good case passes
  (u_slice0's VDD: 3.28 mV with the current at the pins' middle, 2.64 mV
  spread along them, against sign-off's 10.00 mV) and its bad case fails
  (656.81 mV).
- test-scan: "SCAN PASS" on the slice (8 chains of 584 flops, longest
  584 of 1,000 allowed, 4,672 scan flops, 201 bits compared per chain) and
  on the top (40 chains: 32 through the slices of 588 flops, 8 of the top's
  own of 463 to 497 flops; 3,941 scan flops, longest 588; the report's
  "synchronizer first stages 277, plain 277"). The bad-input copy, with flop 100
  of scan_in[3] cut from its chain, fails: "SCAN FAIL: 1 of 8 chains";
  its case runner: "5 passed, 0 failed".
- test-bist: "BIST PASS" on the RTL and on both final netlists, with
  test_bist_start and with BIST_CONTROL (20,679 main_clk cycles, 24.32 us,
  from start to test_bist_done), fault-free and with a stuck bit in each of
  the 19 macros, each found at its address. The bad-input runs fail as
  they must ("BIST FAIL: 1 mismatches", "BIST FAIL: 2 mismatches"); the
  case runner: "12 passed, 0 failed".
- test-xprop: "xprop: no unknown control output in 2826 main cycles".
- test-latency: "latency: 7 cycles, limit 8" (8 samples over the four
  slices, 7 cycles each).

Part 3 also ran the first sub-make again: sram-views ("PASS, 0 of 5 views
fail"), the slice's views (the LEF and three Liberty files as in section 2,
bit for bit; clock report at slow "mean 340.4 ps, skew 52.2 ps, port
registers within 16.7 ps of the mean, 0 misses"), and the slice's SRAM path
check ("8 paths read, 0 misses"). It then found every stage of the top's
flow up to date, and ``make top-sram-paths`` again gave "15 pin groups, 0
misses".

5 The top's sign-off
====================

make's top sign-off (``signoff run signoff/irqd.toml -j 6 --out
build/signoff/irqd``, sign-off 1.6d) started in part 2 at 00:50 and was
cut short by its stop; it has no stamp, so part 3 ran it again whole, from
01:45 to 06:02 (4 h 17 min; S2: 3 h 28 min). Beside it ran the netlist
tests and the slice's sign-off (to 01:52) and, from 05:40 to 05:55, a CI
trial of the project (a clean clone of commit 6c0dfd9 in a folder and build
of its own: 14 passed, 15 min 8 s), which wrote nothing into the run's
build. The routing check, the long pole, took
15,430 s (S2: 12,449 s). It ends as S2 did::

    SIGNOFF OPEN irqd (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

The levels check is open for the reason of d27984c's signoff/pending: the
slice's own sign-off ends in SIGNOFF OPEN under the backlog miss. Every
other check passes, the record check among them ("23 of 23 items
passed"), which S2, whose run wrote runs/signoff.csv, could not run. Every
figure is S2's:

- setup +90.3 ps (func, slow; u_notify.buffer_count[8] to
  u_notify.current_op[1]); hold +5.3 ps (fast), +17.1 ps (typical) and
  +36.2 ps (slow), each on u_line_sync.window_level[4] into a scan input,
  and the same hold in shift and bist mode at each corner;
- power 89.52 mW on the workload run at the typical corner (macros 80.96
  mW); 100% of 100,456 pins annotated;
- drop "1.5413 % (at most 2), 10.8 mV at u_slice3 (649.08, 47.877)" on VDD
  and "1.6417 % (at most 2), 11.5 mV at u_slice1 (287.064, 47.493)" on VSS;
- DRC: 0 violations on the 504 windows the deck ran (244,368 markers in 19
  rules that stock blocks break too, not judged); LVS passes (7 of 7);
- 3,882.8 um2 of the top's own cells, 26,785 timed endpoints, 50
  exceptions.

6 Flat timing and the drop under the slices
===========================================

``make top-flat`` (flat run F11: T15 with R8, both from their sign-off
runs' netlists and parasitics, two threads a session) ran from 06:02 to
06:33, alone, and gives F9's and F8's figures in every mode and corner
(excerpt; five of fifteen columns)::

    Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS  ...  Result
    func   slow         15.6        0.0       33.4        0.0  ...  ok
    shift  slow        517.9        0.0       33.4        0.0  ...  ok
    bist   slow         15.6        0.0       33.4        0.0  ...  ok
    func   typical     189.8        0.0       17.1        0.0  ...  ok
    shift  typical     723.1        0.0       17.1        0.0  ...  ok
    bist   typical     189.8        0.0       17.1        0.0  ...  ok
    func   fast        231.5        0.0        1.5        0.0  ...  ok
    shift  fast        837.6        0.0        1.5        0.0  ...  ok
    bist   fast        231.5        0.0        1.5        0.0  ...  ok
    Register window, func mode, top less slices (ps, at most 10 apart): slow 4.4, typical 1.3, fast -0.3: PASS

Every session reports "0 loaded nets without parasitics" and no unclocked endpoint.

``make top-slice-drop`` on the sign-off run's drop folder (06:33 to 06:45)
gives S2's figures: at most 0.76% (VDD, u_slice3) and 0.67% (VSS,
u_slice3) under the slices with their current spread along the pins, and
0.82% (VDD) and 0.99% (VSS) elsewhere as the analysis solved it; "slice_drop:
PASS" on both nets. make's run ended there, at 06:45, with exit 0.
7 What the run leaves open
==========================

With sections 2 to 6, one ``make -j3 signoff`` invocation from a clean
checkout of d27984c, in one build, has run to its end, in three parts
resumed from its own stamps. Nothing in it was started by hand. Both
levels end in SIGNOFF OPEN: the slice under the listed backlog miss (bench,
and the coverage, mutants and gate-level simulation that need every bench
run to pass), the top on levels alone, which stays open while the slice's
run is open. ``signoff run signoff/NAME.toml --release`` has not been run,
since items are open at both levels. ``make signoff`` does not write the
chip's views; ``make handoff`` was not run on R8 and T15, so the draft
views are still those written from R7 and T14 (record R7 and T14, section
7), whose databases R8's and T15's equal bit for bit.

make reran two things whole because they leave no stamp: the netlist tests
and the slice's sign-off, each run to its end in part 2 or 3 and begun
again in the next. The slice's views are written again on each
invocation, bit for bit the same here, and the top's stages, stamped by
content, stayed up to date.

The machine's memory in use, sampled each minute, peaked at 44.1 GB of 47
GB at 02:27 in part 3, with the top's sign-off alone running at ``-j 6``
(its LVS check ended at 02:29), and at 42.8 GB at 05:45,
with the CI trial beside the routing check. A top sign-off at ``-j 6``
beside other large work could therefore run this machine out of memory.
