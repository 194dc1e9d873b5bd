.. ============================================================================
.. p4_p6_slice_rtl_timing.rst : slice RTL timing fixes at placement
.. ============================================================================

==================================================
P4 to P6: slice RTL timing fixes, judged at placement
==================================================

Run P3 missed by 205.7 ps on the SRAM loop with the first slice RTL. The RTL
was then changed in three steps: the quarter tree takes two cycles, the clear
and the direct delivery are registered, and every variable-index write became
a loop over constant indices (for the mutant flow, record Y1). The delivery
queue depth went from 4 to 2, which comes nearest the cell estimate at the
same workload figures (*Specification*, section 1). P4 to P6 are
``make slice-place`` at four threads on the previous outline (core 198.234
um), with ideal clocks and placement parasitics, so that the runs compare.

In P4 all of the 400 worst endpoints started at the core field of the merge
register. The core number steered 16-way multiplexers over each core's
winner, threshold, room, masks and quarter bests for the direct-delivery
check, and its buffer tree alone took about 400 ps::

    merge_first.core[1]  (named direct_core[1])      86.6
    last buffer of the core number tree             489.1
    g_core[13].u_core.quarter_mask[0]/D            slack +63.7

For P5 the direct-delivery check compares the SET's level with every core's
threshold and winner level side by side (``irqd_slice_issue.sv``), and the
mask at issue compares every core's quarter best with the slot's IDs side by
side (``irqd_slice_quarter.sv``). The core number then selects one bit. The
buffer tree left the worst paths and 567 cells went. P6 is the same netlist
after a change in how the tree's four-entry groups are written, which Yosys
turns into the same netlist, so the 26.5 ps between P5 and P6 is the spread of
placement and repair between runs.

.. list-table:: Table 1 Slice placement runs
   :header-rows: 1

   * - Run
     - RTL
     - Placed cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - P3
     - first RTL, depth 4
     - 56,166
     - 6,752
     - -205.7
     - -337.7
     - +3.8
   * - P4
     - constant-index writes, two-cycle quarter tree, depth 2
     - 40,272
     - 5,162.4
     - +63.7
     - 0.0
     - +0.2
   * - P5
     - parallel direct-delivery check and masks at issue
     - 39,705
     - 5,102.7
     - +69.5
     - 0.0
     - +1.5
   * - P6
     - frozen RTL (same netlist as P5)
     - 39,881
     - 5,102.7
     - +43.0
     - 0.0
     - +4.7

Every remaining worst path of P6 starts at the SET's level in the merge
register and runs through the 7-bit compares against each core's threshold
and winner level (about 390 ps, with the level fanning out to 37 comparators),
then ``direct_ok``, into the update queue, the slot register and the masks at
issue. Registering those compares one cycle ahead would gain about 200 ps for
about 2,300 cells. It was not made, because the target is met and the change
touches the direct-delivery decision.

Two attempts before P6 stopped in pin placement (3_2_place_iop) on an
assertion in OpenROAD's pin placer (``ppl::IOPlacer::initConstraints``); the
third, unchanged, passed. The slice flow now places its pins from a fixed list
(``flow/irqd_slice/pin_places.tcl``). Clock tree, routing and extraction were
not part of these runs. Every RTL state here passed the 11 slice bench runs,
the mutant baselines of both levels, the four-state test and the latency test.
