.. ============================================================================
.. s1_s2_sram_power.rst : record of runs S1 and S2, SRAM power counted once
.. ============================================================================

=====================================================
S1 and S2: each SRAM's power counted once (R7, T14)
=====================================================

1 Cause
=======

Sign-off adds each figure of ``[power.macro_mw]`` to the power that the
macro's own Liberty gives. The kit's fakeram Liberty is a placeholder and is
the same for every size: 1.345 pJ on each clock edge and 128.9 uW of
leakage, from the 2048x39 to the 128x64. At 850 MHz that is 2.29 mW of
internal power and 0.13 mW of leakage for every SRAM, on top of the
specification's estimate (*Specification*, table 13.2). R7's sign-off gave
the four slice SRAMs 2.57 (u_mirror), 2.52 (u_pending), 2.42 (u_private)
and 2.70 mW (u_summary) from the Liberty, 10.21 mW in all, so its macro
power was 17.71 mW of the slice's 28.68 mW. The top's three SRAMs carried
the same placeholder, 7.27 mW, beside their 5 mW, and each slice counted
with its own run's 28.68 mW. Every SRAM was counted about twice: 19 times
about 2.4 mW, against the 35.0 mW of the specification's table.

2 Change
========

``make sram-views`` writes a copy of each of the five kit SRAM views
(scripts/sram_views.py) with every internal_power group and the
cell_leakage_power line removed, 63 of 389 lines each, and nothing else
changed. scripts/check_sram_views.py then passes a view only when it holds
no power group or leakage figure and equals the kit's file, less the lines
of its power groups, line for line. The two scripts find the power groups
in different ways (a brace count, and a group stack). Both sign-off
configurations name the copies under each SRAM's ``[[macro]]`` lib, for
all three corners, as the kit's single view was used before. The flow and
its databases still read the kit's files. Timing is therefore unchanged.

The check runs in CI on three inputs (``make test-sram-views-case``): the
generated view passes, the kit's own file fails on its power groups, and a
view with one delay changed fails on its timing::

    check_sram_views: FAIL fakeram7_128x64
        .../NLDM/fakeram7_128x64.lib:103: power kept: internal_power(){
        .../NLDM/fakeram7_128x64.lib:103: differs from the kit's timing: 'internal_power(){', kit '}'
    sram_views case: PASS

3 Runs
======

S1 is the slice's sign-off of R7's final database and S2 the top's of
T14's, both with ``--record``, on the tree of commit 632113d with the
databases of the third release run copied into the build folder (R7 and
T14's sha1 as in record R7 and T14)::

    signoff run signoff/irqd_slice.toml -j 6 --out build/signoff/irqd_slice --record
    signoff run signoff/irqd.toml -j 6 --out build/signoff/irqd --record

S1 took 12 min, beside a CI trial, and ended as R7's, with the power and
the drop lowered::

    SIGNOFF OPEN irqd_slice (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

S2 took 3 h 28 min and ended with every check passed but levels, which
stays open while the slice's own run is open::

    PASS  power        4 of 4 items passed, 7142 s
            note: each irqd_slice counts with the 18.98 mW of its own run
    PASS  ir           2 of 2 items passed, 9816 s
    PASS  routing      5 of 5 items passed, 12449 s
    SIGNOFF OPEN irqd (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every figure other than power and drop is T14's: setup +90.3 ps, hold
+5.3 ps, clock latency 756.3 ps, skew 148.0 ps, clock-pin slew 54.8 ps,
3,882.8 um2, DRC 0 in 504 windows, LVS pass. ``--record`` changed one row
of runs/signoff.csv at each level, power_mw (slice 28.6788 to 18.9849, top
135.547 to 89.5182).

A first S1 named R7's database in the release build by -D build=FOLDER.
Its figures were the same, but a level's report is found by the sha1 of
its GDS among the run's inputs, and sign-off lists only the project's own
files there. The top's sign-off started on it (power note: "the power of
fakeram7_2048x39, fakeram7_256x32, irqd_slice is only what Liberty and
power.macro_mw state") would have counted no power for the slices, so it
was stopped after 1 h 20 min, and both runs were made again with the
databases copied into the project's build folder.

4 Power before and after
========================

Table 4.1 gives each SRAM's power in the slice's workload run (S1) and the
top's (S2), in mW, at the typical corner. The Liberty columns are what the
kit's view gave in R7's and T14's sign-off. The switching power of the
nets that an SRAM drives stays with the SRAM's instance, as for any other
driver.

========================= ================ ======== ============ ======= ============ ============
Instance                  Macro            Estimate Liberty, 1.0 Nets    Total, 1.0   Total, 1.1
========================= ================ ======== ============ ======= ============ ============
u_pending (each slice)    fakeram_256x128  2.5      2.43         0.09    5.02         2.59
u_mirror (each slice)     fakeram7_64x256  2.0      2.43         0.14    4.57         2.14
u_summary (each slice)    fakeram7_64x256  2.0      2.43         0.27    4.70         2.27
u_private (each slice)    fakeram7_128x64  1.0      2.42         0.00    3.42         1.00
u_config                  fakeram7_2048x39 3.0      2.42         0.02    5.44         3.02
u_msi_table0              fakeram7_256x32  1.0      2.42         0.00    3.42         1.00
u_msi_table1              fakeram7_256x32  1.0      2.42         0.00    3.42         1.00
all 19 SRAMs                               35.0     46.03        2.07    83.10        37.07
========================= ================ ======== ============ ======= ============ ============

Table 4.2 gives the power of each level.

==================================== ============== ==============
Part                                 1.0 (R7, T14)  1.1 (S1, S2)
==================================== ============== ==============
slice, its four SRAMs                17.71          8.01
slice, other cells                   10.97          10.97
slice                                28.68          18.98
top, its own cells                   8.56           8.56
top, its three SRAMs                 12.27          5.02
top, four slices                     114.72         75.94
top                                  135.55         89.52
==================================== ============== ==============

5 The drop
==========

S2 reads 1.5413% on VDD (10.8 mV at u_slice3, 649.08, 47.877) and 1.6417%
on VSS (11.5 mV at u_slice1, 287.064, 47.493), at the same points as T14's
2.3279% and 2.4791%, and passes against the top's 2%. Both fell by a third,
as the top's power did. The analysis still puts each slice's current at the
middle of each of its M6 supply pins (record T8). ``make top-slice-drop`` on
S2's drop folder (9 min) reads, with that current spread along the pins::

    slice_drop: VDD worst point off the slices, as sign-off solved it: 5.75 mV (0.82%) at FILLER_3_1914 (103.95, 1.35)
    slice_drop: VDD u_slice3: sign-off's point 10.79 mV (1.54%); current at the pins' middle 11.43 mV (1.63%); current spread along the pins 5.29 mV (0.76%)
    slice_drop: VSS worst point off the slices, as sign-off solved it: 6.91 mV (0.99%) at FILLER_0_5306 (287.12, 0.54)
    slice_drop: VSS u_slice1: sign-off's point 11.49 mV (1.64%); current at the pins' middle 14.57 mV (2.08%); current spread along the pins 4.02 mV (0.57%)
    slice_drop: PASS

With the current spread along the pins, the worst under any slice is 0.76%
(VDD, u_slice3) and 0.67% (VSS, u_slice3). Since nothing fails under the
``tool:`` row of the drop, the row is removed, and the check no longer
stands in for sign-off. It stays in ``make signoff`` for the figure under
the slices, which sign-off does not show. Its own model reads up to 27%
above sign-off's figure at sign-off's point on VSS, since it leaves out the
grid below M6 and outside its margin.

6 Not checked
=============

The specification's estimates are typical-corner figures and are not
derived from any SRAM datasheet. Power is measured at the typical corner
only, as sign-off does it, and glitches are not counted. The hand-off
views were not written again.
