.. ============================================================================
.. t6_top_trunk.rst : symmetric slice trunk and calibrated clock balance
.. ============================================================================

===========================================================
T6: symmetric slice trunk, calibrated clock estimate, fences
===========================================================

T6 runs the top again from the floorplan on the views of slice run R4, with
four changes that answer T5's misses: an own H-tree to the slice clock pins,
a clock wire estimate calibrated on T5's extraction, the update capture cells
moved above their slices, and the slice grid halo that caused T5's VSS drop
(record T5 IR). The synthesized netlist is T5's (the RTL and the synthesis
inputs are unchanged). Every stage used four threads, detailed routing eight.

1 Levels check
==============

T5's sign-off failed levels with "no run of its own has judged this GDS",
although R4 had passed. R4's sign-off had been run from a separate work tree
with its build folder given by -D, and the report then copied beside the top.
The same report, read from the project's own build/signoff/irqd_slice, kept
failing. A full slice sign-off run from the project root on
build/irqd_slice, whose 6_final.gds is the views' GDS byte for byte, gave
SIGNOFF PASS, and ``signoff run signoff/irqd.toml --only levels`` on T5 then
passed, with the slice GDS named either in the views folder or in the slice
build folder::

    PASS  levels       1 of 1 items passed, 79 s

The check's own reason is not documented beyond 'signoff help levels' ("that
run (under build/signoff, or at the macro's report) to say PASS, on the same
GDS and RTL"). The slice's sign-off is therefore always run from the project
root on build/irqd_slice, as make signoff-slice does, and the irqd:levels
row was removed.

2 Clock estimate
================

T5's clock tree was balanced on placement parasitics, with M5's capacitance
for clock wires (set_wire_rc -clock -layer M5). On the routed T5 database,
the same estimate put the top's registers far later than extraction did,
while the slice trunk came out earlier. Table 2.1 gives the mean register
arrival on the routed T5 under each model (same netlist, same placement).

=========================================== ============ ============
Parasitics on routed T5                     slow (ps)    fast (ps)
=========================================== ============ ============
extracted (6_final.spef)                    876.7        488.2
placement estimate, M5 (0.172 fF/um)        982.0        542.7
placement estimate, 0.120 fF/um             908.5        501.8
global route (layer RC)                     1,019.7      571.0
=========================================== ============ ============

The error is one of capacitance. Along one register's clock path each of
about 15 BUFx12 stages read 7 to 10 ps slower on the estimate, with output
loads of 8.9 fF against 4.7 fF extracted. Interpolating between the two
estimates gives 0.098 fF/um at the slow corner and 0.103 fF/um at the fast
one, so clock.tcl now estimates clock wires at 0.100 fF/um and the M5
resistance. Global-route parasitics are further off still, so the balance is
not set at global route.

3 Slice trunk
=============

The slice clock pins now come off main_clk before the tree builder runs,
which then builds the register tree alone. post_cts.tcl builds the trunk from
the four pins' positions (on the slices' north edges, 168.1 um into each
slice): a shared run from the port down beside u_config and along the
fan-out strip to a root at the middle of the pins, then on each side two
repeaters a third of a slice pitch apart, the half's leaf, and a last buffer
a quarter pitch either side of the leaf, each driving one pin. All are
BUFx12 RVT about 60 um apart, FIRM after legalization, and every trunk net
has a double-spacing rule of its own (slice_trunk).

The first T6 trunk had stages 100 um apart. Its pins matched within 1 ps,
but the trunk scaled 1.56 times from fast to slow against the register
tree's 1.80, so the registers were +12.9 ps from the slices' registers at the
slow corner and -47.4 ps at the fast one with four RVT delay buffers, and no
buffer count met both. With 60 um stages the trunk scales 1.73 times, like
the slices' own tree (1.72). The delay buffers before the register tree are
now LVT BUFx4 (1.70 times, against 1.86 for RVT), and their count is chosen
on the worse of the two corners.

Table 3.1 gives the balance at the clock tree stage for the three trees
(placement estimate).

============================ ========= ========= ============ ============
Trunk, delay buffers          pins      count     slow (ps)    fast (ps)
============================ ========= ========= ============ ============
100 um stages, RVT            < 1 ps    4         +12.9        -47.4
60 um stages, RVT             < 2 ps    6         +15.3        -19.6
60 um stages, LVT             < 2 ps    8         +11.5        -6.1
============================ ========= ========= ============ ============

The figures are the top's mean register arrival less the slices' register
arrival (pin plus the slice's insertion delay from its views).

After routing, the ECO stage first tunes this balance on extracted
parasitics by Vt swaps (flow/irqd/clock_tune.tcl): the top's delay buffers
when the top is late, the trunk's shared buffers or mirrored pairs when the
slices are late. A swap keeps every wire, so nothing is routed again.

4 Hold margin and capture cells
===============================

Hold is repaired from the clock tree on with a margin of 25 ps (10 ps in
T5), since the routed hold in T5 was 70 ps below its global-route figure and
the calibrated estimate removes most, not all, of that. With the margin the
top has about 3,500 cells more than T5, most of them hold buffers (29,293 own
cells at global route, against 25,757).

The slices' update capture flops and the inverters after them (272 cells)
are moved after global placement into the fan-out strip above their own
slice's update pins, from 20 um west of the first pin to the slice's east
edge. In T5 the flops for u_slice3 sat up to 180 um west of its pins.
Fence regions for them made the global placer diverge (GPL-0305) on boxes of
this size, so they are moved after it and legalized in place.

5 Results
=========

Detailed routing took 47 minutes on eight threads (peak 24.7 GB) and ended
with no violation. The ECO stage then read the routed database with its own
extraction. Before any swap, the top's registers were 12.4 ps early at the
slow corner and 18.1 ps early at the fast one against the slices' registers,
so the slice path came out later than the estimate, as the trunk's wires were
left at the estimate that suits the register tree. The tuning swapped two
shared feed buffers of the trunk to LVT::

    clock_tune: 2 swaps, worst corner 18.1 ps before, 9.7 ps after

Table 5.1 gives the routed balance (tune_clock.rpt).

=========== ============ ============
Corner      Before (ps)  After (ps)
=========== ============ ============
slow        -12.4        +8.8
fast        -18.1        -9.7
=========== ============ ============

Table 5.2 compares T5 and T6 from the flow's reports.

=============================== ============ ============
Figure                          T5           T6
=============================== ============ ============
Own cells after global route    25,757       29,293
Setup WNS at global route (ps)  +2.1         +1.9
Hold WNS at global route (ps)   +10.1        +25.0
Global route overflow           0            0
Router violations               0            0
Detailed route (min)            74 (4 thr.)  47 (8 thr.)
Routed setup WNS, slow (ps)     +82.6        +87.9
Routed hold WNS, fast (ps)      -59.6        +2.2
Slew and capacitance misses     23           19
=============================== ============ ============

The routed figures are the ECO stage's, on the flow's extraction with both
corners loaded. Hold is met, so the ECO made no repair. Its repair_design
stopped again on RSZ-0074, and 19 slew misses remain at the slow corner, up to
341.7 ps against 320 ps, none of them into a slice: the worst are in
u_notify (credit_owed, current_data) and on a fan-out of 16 gates
(_39516_ to _39598_)::

    u_notify.credit_owed[8]$_SDFF_PN0_/SI  320.00  341.68  -21.68 (VIOLATED)
    _39596_/B                             320.00  329.03   -9.03 (VIOLATED)

6 Not done
==========

T6's fill and final stages then ran to GDS, and the final report read the
same figures (setup +87.9 ps, hold +2.2 ps fast and +36.5 ps slow). T6 has
not been signed off, and no layout picture of it was drawn: sign-off's own hold, drop, slew and levels figures
for it are not known. The 19 slew misses need a repair that does not go
through repair_design on the routed database, or a margin before routing.
Flat timing was not run on T6.
