.. ============================================================================
.. t8_top_pin_buffers.rst : drop under the slices, slice clock edge, T8
.. ============================================================================

=====================================================================
T8: drop under the slices, the slice clock edge, last trunk buffers
=====================================================================

This record follows T7's two open findings: the static drop at the slices'
points and the offset between flat timing and the slice views at the slice
registers. It then gives T8, T6's placement run again from the clock tree
with one buffer added at each slice clock pin. Runs used four threads, the
detailed route eight.

1 Static drop under the slices
==============================

1.1 The slices' current
-----------------------

T7's record compared T7's drop at the slice points with T5's. That
comparison does not hold: T5's drop script (ir/VDD.tcl of its sign-off)
gives each slice 0.0 W, T7's gives each 0.0287 W, taken from the slice's own
run. T7 is the first top sign-off with the slices' 115 mW on the grid, and
the grid over the slices is the same in both: counted by script in both
databases, u_slice0's outline holds 255 VDD and 272 VSS via arrays from M6
to M7 and 120 and 144 from M7 to M8 and from M8 to M9, the same in each.

1.2 Bump feed
-------------

Each 16 um bump pad lands on the two M9 straps of its net beneath it. T7's
sign-off fed each strap at three points 5 um apart, which sign-off takes as
1.6 um squares, so 6 um of each strap under a pad went unfed. The pad holds
all of it at the bump's potential, as the layout's bump pins do
(flow/irqd/bumps.tcl). flow/irqd/power_sources.py now writes ten points
1.6 um apart on each strap, which cover it end to end; the bump sites are
unchanged (its --sites output before and after is the same byte for byte).

``signoff run signoff/irqd.toml --only ir`` on T7's layout with the new
points (53 min at four cores, output outside build/)::

    OPEN  ir           0 of 2 items passed, 3164 s
            fail drop/VDD: 2.3279 % (at most 2), 16.3 mV at u_slice3 (649.08, 47.877)
            fail drop/VSS: 2.4791 % (at most 2), 17.4 mV at u_slice1 (287.064, 47.493)
            note: static, with ideal supplies: VDD at the 1560 points of power.sources; VSS at the 1300 points of power.sources

T7's full run read 2.78% and 3.09%.

1.3 Where the analysis puts a slice's current
---------------------------------------------

The worst points are still the slices' own, one per slice at its middle.
The segment list of the run (ir/VDD.current.csv: both ends and the current
of every grid segment) shows how the current enters the top's grid. Along
u_slice0's M6 supply pin at y = 47.877 um the current is largest in the two
segments beside x = 105.84 (the slice's middle is at 106.06) and falls
outward on both sides::

    x (um)           30-41   52-63   73-84   95-106  106-117 127-138 149-160 171-181
    current (uA)     8.9     20.9    110.2   376.7   376.7   109.5   20.6    8.5

and the via from M6 to M7 at x = 105.84 carries 0.85 mA, the most in the
row. All 17 VDD pins of the slice show the same profile. The analysis thus
puts each slice's 40.97 mA (28.68 mW at 0.7 V) at the middle of each of its
17 supply pins, and the current then runs along the 0.288 um M6 pins to the
via arrays. Summed over the segments inside u_slice0, the loss on M6 is
0.13 mW, more than on M7 (0.06) or M9 (0.03) and next only to M8 (0.20).

The slice does not draw its current so. Its cells hang on M1 rails that its
own M5 straps, 5.4 um apart, join to the M6 pins along their whole length;
that part of the path is the slice's and its drop is the slice's own share
(0.5% of the 2.5%). The top's share starts at the M6 pins, with the current
spread along them. The drop analysis has no setting for that
('signoff help layout', power: macro_mw adds a hardened block's power to its
instance), so the item stays open as a fault of the command's model, and a
check of the project's own stands in.

1.4 The project's check
-----------------------

scripts/slice_drop.py (``make top-slice-drop``) reads the run's own files:
the segment list, the feed points and the slice power from ir/NET.tcl, and
the slice points from ir/NET.voltage.csv. It keeps the grid segments on M6
to M9 inside each slice's outline and 54 um round it, gives each the sheet
resistance that sign-off sets (ir/NET.tcl) over its length and width, and
each via array its cuts' resistance in parallel, holds the feed points at the
supply, and solves the network by conjugate gradients twice: with each pin's
share at its node nearest the slice's middle, as the analysis puts it, and
spread over the pin's nodes in proportion to the length each stands for.
Only the slice's own current is on the network, and the grid below M6 and
beyond the margin is left out; both make the figure higher, not lower. Every
other point of the top is taken as the analysis solved it. The check fails
if any of them is over the limit.

Table 1.1 gives the check on the run of section 1.2. The middle case is the
check on the model: it comes within -1.2 to +2.6 mV of the analysis on VDD,
and 4.6 to 7.6 mV above it on VSS.

========= ======= ================= ================= =================
Supply    Slice   Analysis (mV)     Middle (mV)       Spread (mV)
========= ======= ================= ================= =================
VDD       0       11.68 (1.67%)     12.89 (1.84%)     2.17 (0.31%)
VDD       1       10.71 (1.53%)     13.01 (1.86%)     2.16 (0.31%)
VDD       2       14.00 (2.00%)     15.68 (2.24%)     2.17 (0.31%)
VDD       3       16.29 (2.33%)     17.27 (2.47%)     8.00 (1.14%)
VSS       0       14.65 (2.09%)     21.69 (3.10%)     6.29 (0.90%)
VSS       1       17.35 (2.48%)     22.01 (3.14%)     6.07 (0.87%)
VSS       2       12.52 (1.79%)     18.14 (2.59%)     5.95 (0.85%)
VSS       3       12.09 (1.73%)     19.73 (2.82%)     7.14 (1.02%)
========= ======= ================= ================= =================

The worst other points, as the analysis solved them with the slices' current
at the pins' middle, are fill cells in the row below the slices: 8.68 mV
(1.24%) on VDD below u_slice0 and 10.44 mV (1.49%) on VSS below u_slice1.
Both checks pass. On T7's full sign-off run (three feed points a strap) the
same check reads at most 1.65% under the slices on VDD (u_slice3) and 1.71%
at the other points; VSS was not checked on that run.

Slice 3 reads most on VDD: it lies against the east edge, which leaves
fewer VDD bumps round it (714 feed nodes in its margin against 918 to 1,020
round the others).

The check runs in CI on a small grid (tests/cases/slice_drop), where 1 mW on
the slice passes and 200 mW fails with 75.5% (doc/verification.rst).

2 The slice clock edge
======================

F4 put the slice registers about 20 ps later than the views did, at the fast
corner (u_slice0: 483.4 ps mean in flat timing against 462.9 ps in T7's
final report), and 40 ps later at the slow corner (816.7 against 776.7). A
flat sta session on T7 and R4 at the fast corner gave the clock path into
u_slice0 with its input pins (late path, so with the SDC's 5% late derate)::

    slice_trunk_west_outer/Y          22.9   281.4   24.2 fF, 9.6 ps slew
    u_slice0/clkbuf_regs_0_main_clk/A 38.2   319.6   115.1 ps slew
    u_slice0/clkbuf_regs_0_main_clk/Y 36.4   355.9
    u_slice0/acknowledge_id[0]/CLK          489.2

The slice alone, on its sign-off netlist and extraction with its clock port
driven by an ideal edge and no derate (as the views are written), gives::

    main_clk (in)                      0.0     0.0
    clkbuf_regs_0_main_clk/A          18.0    18.0   57.1 ps slew
    clkbuf_regs_0_main_clk/Y          27.2    45.2
    acknowledge_id[0]/CLK                    171.5

With a 9.6 ps edge at the port it gives 173.2 ps. Two things make up the
difference:

- The edge at the slice's first buffer. The top's own analysis puts the
  slice pin 18.9 ps after the trunk's last buffer (T7 final report:
  u_slice0/main_clk at 300.3 ps, the buffer at 281.4), and the wire delays
  add up in flat timing (38.2 ps against 1.05 x (18.9 + 18.0)). But the
  trunk's last buffer stood a quarter of the slice pitch (45 um) from the
  pin, and after that wire and the slice's own 1.95 kOhm to its first
  buffer, the edge there is 115 ps against 57 ps in the slice alone. That
  buffer is 8 ps slower than its derated delay alone (36.4 against
  1.05 x 27.2), and the slower edges below it add a few ps more. The view
  holds the clock tree path as one figure (146.4 ps, fast, min) that does
  not depend on the edge at the pin, so the top cannot see this.
- The derate. Flat timing derates the slice's own clock tree by 5% like
  any other path, about 8 ps at the fast corner and 14 ps at the slow one
  on a 160 to 280 ps tree. The views' insertion delay
  (irqd_slice_latency.txt), which the flow balances against, has none.

The first is fixed on the top's side: one more buffer on the trunk line
straight above each slice pin (flow/irqd/post_cts.tcl), so that the pin sees
the sharp edge that the views assume. All four branches keep the same cells,
lengths and rule. The second remains in the flow's balance.

3 T8
====

T8 is T6's placement (record T6; T7 shares it) run again from the clock
tree with the buffers of section 2 (``make top-cts`` to ``top-final`` with
TOP_STAGE_ONLY=1 in a build folder of its own, on R4's views). Stage times:
clock tree 219 s, global route 485 s, detailed route 3,056 s (eight
threads, 24.7 GB), ECO 4,570 s, fill 83 s, final 402 s.

Clock tree::

    [INFO FLW-0942] post_cts: slice trunk of 20 buffers, 5 of them shared, root at 460.36 um
    [INFO FLW-0943] post_cts: u_slice0/main_clk at 548.9 ps, slow corner
    [INFO FLW-0943] post_cts: u_slice3/main_clk at 547.2 ps, slow corner
    [INFO FLW-0943] post_cts: u_slice0/main_clk at 306.6 ps, fast corner
    [INFO FLW-0943] post_cts: u_slice3/main_clk at 305.2 ps, fast corner
    [INFO FLW-0946] post_cts: 8 delay buffers before the register tree, registers less slices (ps): slow -6.1 fast -6.6

Global route: setup +1.9 ps, hold +24.5 ps (fast), 29,553 own cells (T6:
+1.9, +25.0, 29,293). Detailed route ended with no violation.

On the routed wires the slices' registers came out 48.4 ps (slow) and
35.3 ps (fast) after the top's, on the views. The tuning stage swapped 11
trunk buffers to LVT and left +7.8 ps (slow) and -13.2 ps (fast), outside
its 10 ps window at fast::

    [INFO FLW-0950] clock_tune: 11 swaps, worst corner 48.4 ps before, 13.2 ps after
    [WARNING FLW-0951] clock_tune: registers and slices still 13.2 ps apart

The ECO stage then found setup +90.4 ps, hold +5.3 ps and 36 slew and
capacitance misses on three nets (T7's two and one more buffer into 62
loads), split each behind a buffer and routed the six nets again (184
violations after the first pass, none after the sixth).

Table 3.1 gives the flow's final report.

======================= ============ ============
Figure                  T7           T8
======================= ============ ============
own cells               29,295       29,556
setup WNS (slow)        +87.9 ps     +90.2 ps
hold WNS (fast)         +2.2 ps      +5.3 ps
hold WNS (slow)         +36.5 ps     +36.2 ps
slice pins (fast)       296.9-300.3  301.3-303.5
======================= ============ ============

On T8's final netlists (R4's slice netlist), ``make test-scan-top`` passed on
all 40 chains (5 min) and ``make test-bist-netlist`` passed the fault-free
run and the run with a stuck bit in each of the 19 macros, each found at its
address over AHB-Lite and the test port (9 min).

4 Flat timing, F5
=================

``make top-flat`` on T8's flow netlist and extraction (6_final.v,
6_final.spef) with R4's sign-off netlist and extraction. Table 4.1 gives the
functional mode; shift and BIST give the same hold figures.

========= ============ ============ ============ ==========================
Corner    Setup (ps)   Hold (ps)    Cross hold   F4 setup, hold, cross hold
========= ============ ============ ============ ==========================
slow      +15.5        +33.4        +52.3        +12.9, +33.4, +38.3
typical   +189.8       +17.1        +20.2        +188.9, +11.0, +11.0
fast      +231.5       -1.0         -1.0         +230.8, -5.7, -5.7
========= ============ ============ ============ ==========================

One endpoint misses at fast, F4's worst::

     -1.0  top > u_slice0     u_slice0/acknowledge_id[0]$_DFF_P_/SI
                              slice_scan_in_band[0]$_DFF_P_/QN

The four other misses of F4 (a second scan input and three cluster 0
inputs) now pass; the next endpoint has +4.9 ps. Table 4.2 gives the mean
arrival of main_clk at the registers.

========= ======== ================ ====================== ======================
Corner    top      slices           top less slices, F5    on the views (flow)
========= ======== ================ ====================== ======================
slow      783.4    800.1 to 802.3   -17.7 (F4 -30.6)       +7.1 (T7 +8.8)
typical   573.2    595.4 to 597.9   -23.2 (F4 -31.5)       not reported
fast      449.7    475.6 to 478.1   -26.9 (F4 -31.1)       -15.2 (T7 -9.7)
========= ======== ================ ====================== ======================

Between flat timing and the views the slices now differ by 11.7 ps at fast
(T7 21.4) and 24.8 ps at slow (T7 39.4). Most of what is left is the derate
of section 2 (about 8 and 14 ps). The 10 ps window between the top's and
the slices' registers is met neither in flat timing nor, at fast, on the
views.

5 Not run and next
==================

T8 has had no full sign-off run. ``signoff run --only`` on the layout and
timing groups is in section 6. The drop analysis was run on T7 only; T8's
grid is T7's.

Next: the flow's balance should take the slice's insertion delay with the
late derate (1.05 times the view's figure), as flat timing does, so that the
top's registers are balanced against what flat timing sees; and a hold
buffer on u_slice0's first scan input in the top, in the ECO stage, clears
the last flat miss. Both need another top run and a full sign-off.

6 Sign-off groups on T8
=======================

``signoff run signoff/irqd.toml --only timing,placement,macros,grid,routing,antenna
-D top_build=<T8 build> -j 6``, output outside build/, started after the
final stage. Checks that ended before this record was written::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 1068 s
    PASS  grid         7 of 7 items passed, 4517 s
    PASS  parasitics   3 of 3 items passed, 4835 s
    PASS  electrical   19 of 19 items passed, 4835 s
    PASS  slack        63 of 63 items passed, 4836 s
    PASS  corners      14 of 14 items passed, 4836 s
    PASS  macros       15 of 15 items passed, 5722 s
    PASS  constrained  26 of 26 items passed, 6199 s
    FAIL  clocks       21 of 24 items passed, 6199 s
            fail slew/func/TT: 61.429 ps (at most 60), register_table_write_data[31]$_SDFFE_PN0P_/CLK; 1 of 4350 pins over
            fail slew/shift/TT: 61.429 ps (at most 60), register_table_write_data[31]$_SDFFE_PN0P_/CLK; 1 of 4350 pins over
            fail slew/bist/TT: 61.429 ps (at most 60), register_table_write_data[31]$_SDFFE_PN0P_/CLK; 1 of 4350 pins over
    PASS  exceptions   3 of 3 items passed, 6199 s
    PASS  sdc          30 of 30 items passed, 6200 s

The run's own timing reports (timing/MODE/CORNER) give setup +90.2 ps
(slow), hold +5.3 ps (fast), +17.1 ps (typical) and +36.2 ps (slow) in every
mode, the flow's figures; the worst slew has 3.2 ps to spare (slow).

T8 fails the clock slew limit (60 ps) at the typical corner on one register
clock pin, by 1.4 ps; T7 passed it. The cause was not read before landing;
the fix is an ECO on that leaf (a larger leaf buffer or a split of its net,
as the ECO stage does for data nets), which the ECO stage does not yet do for
clock nets. The routing check had not ended when the session's work was
landed, and the run was then stopped: routing is not judged on T8, nor are
DRC, LVS, drop, function or levels.
