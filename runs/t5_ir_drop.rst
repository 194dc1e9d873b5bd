.. ============================================================================
.. t5_ir_drop.rst : VSS drop of T5 at the slice edges
.. ============================================================================

=================================
T5: VSS static drop at the slices
=================================

The T5 sign-off run failed the static drop on VSS while VDD passed, against
the top's limit of 2%::

    drop/VDD  pass  0.90843 % (at most 2), 6.36 mV at u_msi_table0.u_macro (330.34, 308.448)
    drop/VSS  fail  6.1746 % (at most 2), 43.2 mV at slice_trunk_delay6710 (732.429, 93.42)

VDD and VSS bumps stand in a checkerboard on one M9 and M8 mesh, so a seven
times larger drop on one net points to a missing connection rather than to
the density of the grid. The grid was read from T5's floorplan database with
odb queries of each net's special wires and vias, and the drop map was made
from sign-off's ``ir/VSS.voltage.csv``.

1 Cause
=======

The slices' macro grid had a halo of 0.54 um, two rows, on every side, and
pdngen cuts the core grid's M5 straps at its edge. The slices are 90.18 um
(334 rows) high and stand at y = 2.70 um, so both cuts lie on the centre line
of a VSS rail: y = 93.42 um, the bottom rail of ROW_344 above the slices, and
y = 2.16 um, the top rail of the port strip below them. pdngen places no via
on a rail that a strap only half covers, and then trims the VSS straps back to
the next VSS rail (M5 ends at 93.937 and 1.643 um). The VDD rails beside them
(93.69 and 1.89 um) are covered and have their stacks.

Table 1.1 gives the M2 to M5 stacks that the two rails had over the whole
die. Every other rail of either net has a stack at least every 27 um.

=========================== =========== =========================
VSS rail (T5 floorplan)     Stacks      Longest stretch without
=========================== =========== =========================
y = 93.42 um, x 0.54-734.40 10          178.2 um
y = 2.16 um, x 0.54-734.40  10          178.2 um
=========================== =========== =========================

The ten stacks lie in the test strip and the channels. Over u_slice3 the rail
runs about 170 um from the last channel to the east edge of the core, where
it ends unfed. Three of the padding buffers on the slice clock trunk
(slice_trunk_delay6706, 6697 and 6710, BUFx4) sit at that end, at x = 731.7
to 732.4 um, and the 31 cells on the rail over u_slice3 draw 26.5 uW in all.
The same clusters over slices 0 to 2 sit next to a channel, which is why the
worst drop is at u_slice3. The rest of the stack was sound. In the 10.8 um
strips above and below the slices VSS has as many M5 to M9 vias as VDD or
more, and all 390 VSS feed points lie on VSS M9 straps (all 468 VDD points on
VDD straps).

The drop map of T5 (figure 1.1, ``make top-drop-map``) shows the drop along
the first row above every slice, rising to the east end of each and highest
over u_slice3.

.. figure:: ../doc/images/irqd_t5_vss_drop.png

   Figure 1.1: VSS drop of T5, from blue (none) to red (43.2 mV), north up.

2 Fix
=====

The slice grid's halo is now 0.405 um (one and a half rows) above and below
the slice and stays at 0.54 um at its sides. The cut then falls between two
rails, each VSS strap reaches 0.135 um past the VSS rail, and pdngen places
the stack and trims the strap to it. The VSS strap ends stand 0.517 um from
the slice edge (0.54 um was the aim in T5, to keep them off the slice's M5
pins). VDD is unchanged.

3 Results
=========

The fix was judged at the floorplan in a build of its own (T5's synthesized
netlist, ``make top-floorplan``, 71 s), by counting the vias again, by
sign-off's grid check on that floorplan (7 of 7 items passed, VSS and VDD fed
and connected), and by a static analysis of T5's clock tree database with the
grid built again. That analysis used OpenROAD's analyze_power_grid with the
instance powers of T5's sign-off run, the kit's layer resistances as
sign-off gives them and the feed points of signoff/irqd.toml. On the T5 grid
it read 6.25%, close to sign-off's 6.17%. With the slices' share of T5's
power added (2.28 mW each, 21.2 mW in all) the new grid read the same worst
drop as without it. Table 3.1 compares the two grids.

====================================== ======================== ========================
Figure                                 T5 grid                  New grid
====================================== ======================== ========================
M2-M5 stacks, VSS rail 93.42 um        0 of 126                 126 of 126
M2-M5 stacks, VSS rail 2.16 um         0 of 126                 126 of 126
Longest VSS rail without a stack       178.2 um                 27.0 um
VSS M5 end above the slices            93.937 um                93.397 um
VSS drop, analysis                     6.25% (43.7 mV)          0.77% (5.37 mV)
Worst VSS pin, analysis                slice_trunk_delay6710    u_msi_table0.u_macro
Rail 93.42 um over u_slice3, analysis  43.7 mV                  1.35 mV
====================================== ======================== ========================

The worst VSS pin is now the SRAM where T5 also had its worst VDD drop.

The bump pins of the new floorplan are the same 286 boxes as T5's (78 VDD and
65 VSS sites).

4 Feed points
=============

Sign-off feeds the grid at the points that signoff/irqd.toml lists under
power.sources. The list was a copy of a file that bumps.tcl wrote into the
build folder, and would have gone stale when the outline moved. The sites and
points now come from flow/irqd/power_sources.py, which works from committed
files only: the slice outline in flow/irqd_slice/config.mk through outline.py,
the M8 and M9 straps in pdn.tcl, the keep-out in setup.tcl and its own bump
map. bumps.tcl reads the same sites and stops the floorplan when the die, the
core or the M9 straps under a pad differ from them. ``make
top-power-sources-check`` fails when the toml's generated block differs from
the generator's output, and ``make top-power-sources`` rewrites it.

Table 4.1 lists the inputs on which the checks were seen to fail.

================================================ ===================================================
Bad input                                        Result
================================================ ===================================================
one point of the toml edited (270.0 to 271.0)    differs at line 149 of its generated block, FAIL
the hand copy as committed before                has 0 generated blocks, FAIL
slice 6.48 um wider in a copy of the inputs      differs at line 83 (84 VDD sites), FAIL
toml missing                                     cannot read, FAIL
M9 straps 0.54 um east of pdn.tcl's (bumps.tcl)  pad at (24.840, 27.000) lies on M9 straps at
                                                 19.98 30.78, stop
================================================ ===================================================

5 Not checked
=============

No top run past the floorplan has been made on the new grid, so sign-off's
drop check has not judged it. The analysis ran on the clock tree database, so
it leaves out the cells that later stages add, and its T5 figure was taken
without the slices' power. The early sign-off run was not made, since the
grid does not change what it judges (constraints and taps). Whether the router reaches the slices'
M5 pins beside the VSS strap ends, now 0.517 um from the slice, is known only
after detailed routing. VSS keeps 65 bump sites against 78 on VDD, because
the VSS M9 straps end at y = 328.04 um on the last VSS M8 strap and a pad row
at y = 324 um does not fit.
