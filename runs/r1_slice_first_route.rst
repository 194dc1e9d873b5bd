.. ============================================================================
.. r1_slice_first_route.rst : first slice pass to GDS and its sign-off run
.. ============================================================================

==============================================
R1: first slice pass to GDS, and its sign-off
==============================================

R1 took the slice through every stage once: clock tree, global route,
detailed route, ECO check, fill, final report, GDS and the views for the top.
It ran on the slice RTL of the evening before the freeze (delivery queue
depth 4) on the previous outline (core 198.234 x 88.02 um), at four threads.
Its netlist is therefore not the frozen one, and R3 repeats it on the frozen
RTL and the derived outline.

1 Stages
========

The four SRAM clock pins were taken off main_clk before the tree and hung on
register leaves afterwards (u_mirror on clknet_leaf_107, driver 15.9 um away).
Post-tree repair resized 19 cells and added 906 hold buffers. Global route had
no overflow::

    Total          1866869        512542           27.45%             0 /  0 /  0

Detailed routing took 70 minutes, iterations 0 and 1 about 18 minutes each
(17,713 and then 2,755 violations), and ended with none. Fill first stopped
with ``[ERROR DPL-0050] No fillers found for LVTN``: the filler placer needs
fillers of every Vt implant, so FILLER and FILLERxp5 of R, L and SL are now
given. Decap cells are left out, because their M1 shapes can touch routed
wires.

Table 1.1 gives the slack after each stage (setup at the slow corner, hold at
the fast corner).

.. list-table:: Table 1.1 Slack of R1 by stage
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - detailed placement
     - +21.7
     - ..
     - 5,739.8
   * - clock tree
     - +1.3
     - +10.0
     - ..
   * - global route
     - +5.4
     - +10.0
     - ..
   * - routed, extracted
     - +21.0
     - +5.4
     - 5,992.5

2 Sign-off
==========

``signoff run signoff/irqd_slice.toml`` ran every check on R1 (15 minutes at
four threads)::

    SIGNOFF FAIL irqd_slice (not signed off): 22 passed; failed: gatesim, rtl,
    structure, ir, drc, electrical, record

Slack, clocks, SDC, constrained, exceptions, routing, LVS, equivalence, macros,
power, placement, grid, crossings, bench and mutants passed. Table 2.1 gives
each failure, its cause and the fix made for R3.

.. list-table:: Table 2.1 Failures of the R1 sign-off run
   :header-rows: 1

   * - Check
     - Figure
     - Cause and fix
   * - gatesim, rtl
     - 3 runs fail on both netlists; 2,524 registers differ
     - R1's netlist is the depth-4 RTL, judged against the frozen depth-2 RTL.
       Not a fault of the flow; judged again on R3.
   * - electrical
     - 8 pins over the 0.32 ns slew limit (place5950/A 0.3343 ns)
     - one net, not missed at global route. R3 repairs slew before routing
       with 10% slew and capacitance margins, and the ECO stage now also runs
       repair_design on a slew or capacitance miss.
   * - ir
     - VDD 0.587%, VSS 0.546% (limit 0.5%), at clock leaf buffers
     - the grid joined M1 rails to M5 straps through via stacks. M1 and M2
       rails with M5 at 5.4 um read 0.34% against 0.83% for the old grid in
       OpenROAD's own analysis on R1's database; R3 uses it.
   * - drc
     - 53 markers of V1.S.3 (corner-to-corner V1 spacing)
     - all at the grid's M1 to M5 via stacks, where the straps cross rails.
       The R3 grid has M2 rails over M1 and no such stacks.
   * - structure
     - 39 constant outputs, 43 unread inputs
     - the reserved bits of the cluster links (*Ports and registers*); to be
       listed under ``[[allow]]`` with that reason.
   * - record
     - no row in ``runs/signoff.csv``
     - written with ``--record`` on the final database.

An ECO trial on R1's routed database repaired the slew net (2 buffers) but its
incremental detailed route checked the whole block for 11 minutes (278
violations after iteration 0), and it was stopped when the RTL was frozen. Its
routed result was not seen. The kit's LEF has no antenna rules, so the antenna
check could not find any fault.
