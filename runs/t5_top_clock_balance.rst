.. ============================================================================
.. t5_top_clock_balance.rst : top clock balanced against the slices
.. ============================================================================

==============================================
T5: top clock tree balanced against the slices
==============================================

T4 missed hold by 69.4 ps at the slice inputs, and its clock report showed
why: the slices' registers saw main_clk about 215 ps (slow) and 130 ps (fast)
after the top's own registers. T5 ran the top again from the floorplan on the
views of slice run R3, which are byte-identical to R4's apart from the GDS.
All stages used four threads.

1 Cause
=======

The tree builder puts the four slice clock pins on a macro tree and the top's
registers on a register tree of their own. It did not start the slice branch
earlier by the slices' insertion delay, so the slices' registers saw the edge
at their pin arrival plus their own tree (279.9 ps slow, 162.6 ps fast). With
extracted wires the register tree also came 111 ps earlier than its estimate
at the clock tree stage, and the slice trunk 50 ps earlier.

2 Fix
=====

The clock tree stage now reads the slices' insertion delay from the views'
latency file and puts buffers in series at the root of the register tree
until the top's registers lie where the slices' registers see the edge, plus
60 ps for the estimate's error measured in T4. Seven BUFx4 went in (about
33 ps each at the slow corner). The M5 straps of the top now stop 0.54 um
short of the slices, since T4's one router violation was between a strap foot
and a slice pin.

3 Results
=========

Table 3.1 gives the clock arrivals of the routed T5 with extracted parasitics
(``routed_clock_*.rpt``, written by the project's clock report).

=============================== ============ ============
Arrival (ps)                    slow         fast
=============================== ============ ============
top registers, mean             876.7        488.2
slice 0 registers               857.4        509.5
slice 1 registers               856.3        488.1
slice 2 registers               874.3        497.5
slice 3 registers               901.5        541.5
=============================== ============ ============

Table 3.2 compares T4 and T5 from the flow's final reports.

=============================== ============ ============
Figure                          T4           T5
=============================== ============ ============
Own cells after global route    27,460       25,757
Setup WNS, slow (ps)            -9.0         +82.6
Hold WNS, fast (ps)             -69.4        -59.6
Hold TNS, fast (ns)             -3.40        -2.71
Router violations               1            0
Detailed route (min)            76           74
=============================== ============ ============

The remaining hold misses are on the inputs of u_slice3 from the top's
cluster ports (cluster3_rx_data, cluster3_tx_credit)::

    u_slice3/cluster_rx_data[38] (irqd_slice)  491.64  431.52  -60.12 (VIOLATED)

The port budget launches the data from the top's register nearest the mean
(429.3 ps at the fast corner, early derate), through one input buffer, while
the slice captures at its pin (378.9 ps, late derate) plus its internal hold
requirement of 102.7 ps. Slice 3 sits 53 ps after the top's mean at the fast
corner, and the early and late derates on about 450 ps of unshared tree take
another 45 ps. The paths need hold buffers after routing. The ECO stage found
136 such endpoints and 23 slew misses on nets into u_slice3's update pins.

4 ECO, stopped
==============

The ECO stage on the routed T5 could not run repair_design, which stopped on
a net whose global route it could not rebuild::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4911/Y' and net 'net4910'

The stage now goes on without it. Hold repair put in 378 buffers for 136
endpoints, and 612 nets lost their wires. The detailed router stopped on
DRT-1231 at ``u_line_sync.level_q[137]/D``, an untouched pin, and ran again
with that net's wires taken off. After about 50 minutes it was still at 95
to 97 violations in its second iteration, holding 24.6 GB, and it was stopped
so that the top's sign-off run could have the memory. The first sign-off run
on T5 had been ended by the kernel's out-of-memory killer while the ECO ran.
T5 is therefore signed off as routed, with the hold misses above.

5 Not done
==========

The top's hold misses want buffers that the routed database can take without
a new detailed route of the whole block, or a hold margin on the cluster 3
inputs before routing. Neither was run. The 23 slew misses on nets into
u_slice3's update pins were not analysed further.
