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
final report). A flat sta session on T7 and R4 at the fast corner gave the
clock path into u_slice0 with its input pins::

    slice_trunk_west_outer/Y          22.9   281.4   24.2 fF, 9.6 ps slew
    u_slice0/clkbuf_regs_0_main_clk/A 38.2   319.6   115.1 ps slew
    u_slice0/clkbuf_regs_0_main_clk/Y 36.4   355.9
    u_slice0/acknowledge_id[0]/CLK          489.2

The slice alone, on its sign-off netlist and extraction with its clock port
driven by an ideal edge (as the views are written), gives::

    main_clk (in)                      0.0     0.0
    clkbuf_regs_0_main_clk/A          18.0    18.0   57.1 ps slew
    clkbuf_regs_0_main_clk/Y          27.2    45.2
    acknowledge_id[0]/CLK                    171.5

With a 9.6 ps edge at the port it gives 173.2 ps. The top's own analysis
puts the slice pin 18.9 ps after the trunk's last buffer (T7 final report:
u_slice0/main_clk at 300.3 ps, the buffer at 281.4), so the wire delays add
up in flat timing (38.2 against 18.9 + 18.0). What the views miss is the
edge: the trunk's last buffer stood a quarter of the slice pitch (45 um)
from the pin, and after that wire and the slice's own 1.95 kOhm to its first
buffer, the edge there is 115 ps against 57 ps in the slice alone. That
buffer is 9.2 ps slower, and the slower edges below it add about 7 ps more.
The view holds the clock tree path as one figure (146.4 ps, fast, min) that
does not depend on the edge at the pin, so the top cannot see this.

The fix is on the top's side: one more buffer on the trunk line straight
above each slice pin (flow/irqd/post_cts.tcl), so that the pin sees the
sharp edge that the views assume. All four branches keep the same cells,
lengths and rule.

3 T8
====

T8 is T6's placement (record T6; T7 shares it) run again from the clock
tree with the buffers of section 2. Clock tree::

    [INFO FLW-0942] post_cts: slice trunk of 20 buffers, 5 of them shared, root at 460.36 um
    [INFO FLW-0943] post_cts: u_slice0/main_clk at 548.9 ps, slow corner
    [INFO FLW-0943] post_cts: u_slice3/main_clk at 547.2 ps, slow corner
    [INFO FLW-0943] post_cts: u_slice0/main_clk at 306.6 ps, fast corner
    [INFO FLW-0943] post_cts: u_slice3/main_clk at 305.2 ps, fast corner
    [INFO FLW-0946] post_cts: 8 delay buffers before the register tree, registers less slices (ps): slow -6.1 fast -6.6

Global route: setup +1.9 ps, hold +24.5 ps (fast), 29,553 own cells (T6:
+1.9, +25.0, 29,293).
