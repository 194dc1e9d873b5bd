.. ============================================================================
.. budgets.rst : slice outline and port budgets
.. ============================================================================

==========================================
otterburn-irqd: slice outline and budgets
==========================================

The redistributor slice ``irqd_slice`` is hardened once and placed four times
along the south edge of the top, all R0. This datasheet derives the slice's
outline from its measured cell area and its port budgets from the top's
budgets. The budgets stand in the slice's SDC files and in the
``[[timing.port]]`` entries of its sign-off configuration.

1 Clock latency between the levels
==================================

The slice has its own clock tree. The top delivers ``main_clk`` to the
slice's clock pin early by the slice's own insertion delay, so that the mean
arrival at the slice's registers equals the mean arrival at the top's
registers. A slice port budget counts from the slice's mean arrival, as a top
budget counts from the top's.

The two means can differ by the residual of that balance. Every budget
below allows 30 ps for it (``e``), which is the ASAP7 bound that sign-off
puts on the registers of port paths about their level's mean. The allowance
makes a maximum delay later and a minimum delay earlier, so both setup and
hold in the slice cover a top that misses the balance by up to 30 ps either
way.

Flat timing of both levels reads the top's SDC on the whole netlist and
counts the top's budgets from the top's own registers, as the top's
sign-off does with each slice as a macro. The mean over every register would
include the slices' 18,720 registers, about 83% of all, and so follow the
slices' tree rather than the top's. Table 1.1 gives both references of
``main_clk`` for top run T5 with slice run R4. They are equal in the three
modes.

.. list-table:: Table 1.1 Reference of the top's port budgets, main_clk
   :header-rows: 1

   * - Reference
     - SS (ps)
     - FF (ps)
   * - mean over the top's registers (used)
     - 823.7
     - 458.5
   * - mean over all registers of the flat netlist
     - 843.9
     - 484.0
   * - difference
     - 20.2
     - 25.5

A reference that is later by the difference delays every input and every
output requirement by the same amount. Input setup and output hold would
then lose it, and input hold and output setup would gain it. ``fabric_clk``
reaches no slice register, so its reference is 143.0 ps (SS) and 76.4 ps (FF)
either way.

2 Outline
=========

2.1 Height
----------

u_pending (fakeram_256x128, 16.72 x 84.0 um) stands at the west edge over the
full height, with a 2 um row halo above and below it. The core height is
therefore 84.0 + 2 x 2.0 = 88.0 um, rounded up to 326 rows of 0.27 um
(88.02 um). No row is left above or below u_pending.

2.2 Width
---------

Utilization is the placed standard-cell area, taps, scan flops, clock tree
and repair buffers included, over the core area outside the macros. Its
target at freeze is 54%, measured on the routed slice. The width is set from
the placed area at ``DELIVERY_DEPTH`` 2 and the growth from placement to
routing that the depth-4 netlist showed when routed on the previous outline.
Table 2.1 gives the figures.

.. list-table:: Table 2.1 Area of the slice
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - standard cells after synthesis, depth 2
     - 4,923.8 um2
     - synthesis report, 40,819 cells
   * - standard cells after placement and repair, depth 2
     - 5,102.7 um2
     - 39,705 instances with taps and scan flops, placed on the previous outline
   * - growth from placement to routing
     - 1.044
     - depth 4 routed on the previous outline: 5,740 um2 placed, 5,992 um2 routed
   * - standard cells expected after routing
     - 5,327 um2
     - 5,102.7 x 1.044
   * - macros
     - 4,877.9 um2
     - 16.72 x 84.0 + 2 x 33.25 x 46.8 + 16.72 x 21.6
   * - core area outside the macros at 54%
     - 9,865 um2
     - 5,327 / 0.54
   * - least core width at 88.02 um
     - 167.508 um
     - (9,865 + 4,877.9) / 88.02 = 167.49, rounded up to 3,102 sites of 0.054 um
   * - core width
     - 168.48 um
     - 3,120 sites

The 18 sites above the least width hold 47 um2 (0.9%) of cells more at 54%,
which covers RTL changes up to freeze. The expected utilization is then
53.5% (5,327 of 9,952 um2). The die adds 1.08 um (four rows) on every side
for the pins and the top's joins. Table 2.2 compares the outline with the
earlier ones.

.. list-table:: Table 2.2 Slice outline
   :header-rows: 1

   * - Item
     - First plan
     - Previous, depth 4
     - Derived, depth 2
   * - core (um)
     - 140 x 88
     - 198.234 x 88.02
     - 168.48 x 88.02
   * - die (um)
     - about 140.5 x 92
     - 200.394 x 90.18
     - 170.64 x 90.18
   * - loop column, summary column (um)
     - about 22, about 22
     - 48.0, 63.0
     - 35.0, 46.3

The core is wider than the first plan because the synthesized slice has
about 1.6 times the estimated 25,000 cells even at the smallest accepted
depth. The width goes to the two logic columns in the previous proportion.
The loop column between u_pending and u_mirror is 35.0 um wide, and the
summary column east of u_summary takes the rest. u_mirror and u_summary
stand flush with the north edge, 4 um apart, and u_private stands 4 um under
u_mirror. A 4 um gap equals two row halos, so no row too short for its taps
is left between macros.

2.3 Pins
--------

Pins keep their edges: clock, reset, update, notify, BIST and scan on the
north edge and the cluster link on the south edge, all on M5. Their places
come from one placement on the derived outline and are then held fixed,
because the top's floorplan is drawn against them. They stand in
``flow/irqd_slice/pin_places.tcl``.

3 Port budgets
==============

3.1 Terms
---------

The delays in Table 3.1 are taken from the kit's RVT Liberty with a 5 fF
load, at SS (0.63 V, 100 C) for maximum delays and FF for minimum delays.

.. list-table:: Table 3.1 Terms of the budgets
   :header-rows: 1

   * - Term
     - SS (ps)
     - FF (ps)
     - Meaning
   * - t_cq
     - 79
     - 36
     - clock to output of a top capture register (DFFHQNx2)
   * - t_rep
     - 54
     - 16
     - one BUFx4 repeater across the channel
   * - t_pb
     - 38 (54 into 5 fF)
     - 16 (24 into 5 fF)
     - the top's port buffer on a cluster port
   * - t_su, t_h
     - 9, 13
     - 9, 7
     - setup and hold of a top capture register
   * - t_wire
     - 720
     - 190
     - test wiring across the top's band, about 800 um repeated every 50 um
   * - e
     - 30
     - 30
     - clock mean allowance of section 1

Every input is driven in the SDC by a BUFx4, which stands for the top's last
stage, and every output drives 5 fF. Input and output delays therefore count
the top's delay up to that stage and after the slice pin.

3.2 Derivation
--------------

The cluster links meet the top's budget of 530 ps at the top's south port,
with the top's port buffer between the slice pin and the port. The slices sit
eight rows above the top's south core edge, so the wire from pin to pin is a
few micrometres and is taken as zero.

* Cluster input, maximum: 530 + t_pb + e = 598 ps, set to 600 ps.
* Cluster input, minimum: 0 + t_pb(FF) - e = -14 ps, set to -15 ps.
* Cluster output, maximum: 530 + t_pb(5 fF) + e = 614 ps, set to 620 ps.
* Cluster output, minimum: the top port may change no earlier than 0 ps, so
  the slice pin may change no earlier than e - t_pb(FF, 5 fF) = 6 ps, which
  is an output delay of -6 ps, set to -10 ps.

The update, notify and BIST ports meet capture registers of the top that sit
in the band directly above each slice. One repeater is allowed across the
channel.

* Band input, maximum: t_cq + t_rep + e = 163 ps, set to 170 ps.
* Band input, minimum: t_cq(FF) - e = 6 ps with no repeater, set to 0 ps.
* Band output, maximum: t_rep + t_su + e = 93 ps, set to 100 ps.
* Band output, minimum: the slice pin must hold for t_h(FF) + e = 37 ps, an
  output delay of -37 ps, set to -40 ps.

The scan ports reach the west test port, whose budget at the top is 470 ps.
In shift mode they take the test wiring across the band. In functional and
BIST mode they take the band budgets, because scan_in feeds only SI pins,
which scan_enable holds off, and scan_out is the last flop of its chain.

* Test input in shift mode, maximum: 470 + t_pb + t_wire + e = 1,258 ps, set
  to 1,300 ps. Minimum: 0 ps.
* Test output in shift mode, maximum: 470 + t_pb(5 fF) + t_wire + e = 1,274
  ps, set to 1,300 ps. Minimum as for a cluster output, -10 ps.

main_rst_n comes synchronized from a register in the top's band and takes the
band input budget. scan_enable and test_mode are held by case analysis in
every mode and take the band input budget in functional and BIST mode and the
test budget in shift mode, so that an implementation that leaves them free is
still constrained.

3.3 Table of ports
------------------

Table 3.2 gives the budget of every slice port, in ps against the slice's
mean clock arrival.

.. list-table:: Table 3.2 Slice port budgets
   :header-rows: 1

   * - Port
     - Dir
     - Min (ps)
     - Max (ps)
     - Reason
   * - main_clk
     - in
     - ..
     - ..
     - clock, BUFx4 driver
   * - main_rst_n
     - in
     - 0
     - 170
     - band input
   * - update_valid, update_op, update_core, update_id, update_data
     - in
     - 0
     - 170
     - band input
   * - update_credit
     - out
     - -40
     - 100
     - band output
   * - notify_valid, notify_op, notify_data
     - out
     - -40
     - 100
     - band output
   * - notify_credit
     - in
     - 0
     - 170
     - band input
   * - bist_valid, bist_op, bist_select, bist_background
     - in
     - 0
     - 170
     - band input
   * - bist_fail, bist_last
     - out
     - -40
     - 100
     - band output
   * - scan_in, scan_enable, test_mode
     - in
     - 0
     - 170 (shift 1,300)
     - band input, test input in shift mode
   * - scan_out
     - out
     - -40 (shift -10)
     - 100 (shift 1,300)
     - band output, test output in shift mode
   * - cluster_tx_credit, cluster_rx_valid, cluster_rx_data
     - in
     - -15
     - 600
     - cluster input
   * - cluster_tx_valid, cluster_tx_data, cluster_rx_credit
     - out
     - -10
     - 620
     - cluster output

3.4 What the top must provide
-----------------------------

The budgets hold only while the top keeps its side of them:

* the mean arrival at the slice's registers within 30 ps of the top's mean,
* a capture register for each band port within one repeater of the slice pin,
* in functional and BIST mode, the band budgets on the scan ports, which
  needs a register of the top's test wiring in the band above each slice,
* a port buffer at each cluster port and no other logic between it and the
  slice pin.
