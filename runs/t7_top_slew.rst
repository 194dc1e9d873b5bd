.. ============================================================================
.. t7_top_slew.rst : slew repair on the routed top, flat timing F4
.. ============================================================================

==============================================
T7: slew repair by load splitting, flat F4
==============================================

T7 is T6's routed database with the ECO stage run again on a new slew
repair. Everything before the ECO stage is T6's (record T6). The ECO, fill
and final stages used four threads. F4 is the flat timing of T7 with slice
run R4 at the slow, typical and fast corners.

1 Slew repair
=============

T6 left 19 slew misses of up to 342 ps (limit 320 ps) on two nets. On each,
repair_design stopped with RSZ-0074 on the routed database, as on T5, and
changed nothing. Table 1.1 gives the two nets as read from T6's extraction.

============ =============================== ======= ========== ========== ============
Net          Driver                          Loads   Wire (fF)  Total (fF) Worst (ps)
============ =============================== ======= ========== ========== ============
_01710_      u_notify.current_data[15] QN    3       19.4       21.5       341.7
             (SDFHx1)
net5387      place5388 (BUFx10, LVT)         77      12.2       85.8       329.0
============ =============================== ======= ========== ========== ============

The first is a weak scan flop whose scan output runs 60 um to the next
flop's SI and 42 um to a buffer. The second is one buffer driving 77 NOR2
inputs in a cluster about 20 um wide. Both misses are the driver's load.

The ECO stage (flow/lib/eco.tcl) now reads the violating pins from
report_check_types and gives each net one buffer, placed beside its driver,
that takes the farther half of the loads (BUFx4 for up to 4 loads, BUFx6f up
to 16, BUFx10 above). The new cells are legalized with every other cell
locked, and only the nets on them lose their wires::

    [INFO FLW-0951] eco: _01710_ split, 2 of 3 loads behind BUFx4_ASAP7_75t_L
    [INFO FLW-0951] eco: net5387 split, 39 of 77 loads behind BUFx10_ASAP7_75t_L
    [INFO FLW-0942] eco: 4 nets to route again

The detailed router still works over the whole die. Its first pass took
31 minutes on four threads and left 101 spacing and short violations on M1
to M3 around the new cells, which fell to 88, 3 and 0 in the next passes
(65 minutes in all, 24 GB). A first attempt read the report's text from
report_check_types' return value, which is empty because the command prints,
so no net was found and the database passed through unchanged. The stage now
fails when misses are counted but none is read.

Table 1.2 compares the final reports.

============================== ============ ============
Final report                   T6           T7
============================== ============ ============
setup WNS, slow (ps)           +87.9        +87.9
hold WNS, fast (ps)            +2.2         +2.2
hold WNS, slow (ps)            +36.5        +36.5
slew and capacitance misses    19           0
own cells                      29,293       29,295
============================== ============ ============

2 Flat timing, F4
=================

``make top-flat`` ran on T7's sign-off netlist and extraction with R4's, now
with the typical corner (scripts/flat_timing.tcl). Each of the nine sessions
took about 2.8 minutes and 2.9 GB at two threads. Table 2.1 gives the
functional mode; shift and BIST give the same hold figures.

========= ============ ============ =================== ==================
Corner    Setup (ps)   Hold (ps)    Hold TNS (ps)       Cross hold (ps)
========= ============ ============ =================== ==================
slow      +12.9        +33.4        0.0                 +38.3
typical   +188.9       +11.0        0.0                 +11.0
fast      +230.8       -5.7         -10.4               -5.7
========= ============ ============ =================== ==================

F3 (T5) missed hold by 61.8 ps at the fast corner. Five endpoints miss at
fast, all into u_slice0::

     -5.7  top > u_slice0     u_slice0/acknowledge_id[0]$_DFF_P_/SI
                              slice_scan_in_band[0]$_DFF_P_/QN
     -2.7  top > u_slice0     u_slice0/g_core[11].u_core.quarter_best[0]$_SDFFE_PP0P_/SI
                              slice_scan_in_band[1]$_DFF_P_/QN
     -0.8  top > u_slice0     u_slice0/u_receive.port[29]$_SDFF_PN0_/D
                              cluster0_rx_valid
     -0.6  top > u_slice0     u_slice0/u_transmit.credit_in$_SDFF_PN0_/D
                              cluster0_tx_credit
     -0.6  top > u_slice0     u_slice0/acknowledge_id[3]$_DFF_P_/D
                              cluster0_rx_data[47]

The two worst are the slice's scan inputs, launched by the top's scan band
registers, whose clock arrives at 406 ps against a top mean of 450 ps. The
fix is a hold buffer on the top side of each scan-in net of u_slice0 and a
hold margin on the cluster 0 input paths, in a further ECO round; it was not
run.

2.1 Clock balance across the levels
-----------------------------------

Table 2.2 gives the mean arrival of main_clk at the registers in F4.

========= ============ ============ ============ ============
Corner    top (ps)     u_slice0     u_slice3     top less
                                                 slices (ps)
========= ============ ============ ============ ============
slow      783.3        816.7        812.2        -30.6
typical   573.3        607.5        603.5        -31.5
fast      449.9        483.4        480.1        -31.1
========= ============ ============ ============ ============

The flow, which times the slices by their views, puts the slice registers at
776.7 ps (slow) and 462.9 ps (fast) for slice 0, within 10 ps of the top's
mean. Flat timing puts them about 31 ps later at every corner. The offset
lies between the slice clock pin and the slice's first register buffer
(u_slice0/clkbuf_regs_0_main_clk, 74.6 ps from the trunk's last buffer at
fast with 1.4 fF of load), where the views' insertion delay (279.9 ps slow,
206.4 typical, 162.6 fast) and the flat extraction disagree. An offset that
does not scale with the corner points to wire delay. Inside the slice the
clock net runs from its pin through about 1.95 kOhm of wire before it
branches to the two first buffers, with 14.2 fF on it (slice sign-off
extraction). The fast view gives the pin a lumped 16.9 fF and its clock tree
path a scalar delay (146.4 ps rise), with no dependence on the slew at the
pin. Which of the two analyses is right was not settled; until it is, the
10 ps balance holds on the views and not in flat timing.

3 Sign-off of T7
================

The sign-off run on T7 (``signoff run signoff/irqd.toml -j 6 --record``, 3 h
20 min) ended::

    SIGNOFF FAIL irqd (not signed off): 25 passed; failed: ir, slack, electrical, record; open: levels

Slack, electrical and record failed only on pending rows written for T6
(``nothing fails under the pending row``), which have been removed. Setup is
met by 87.9 ps at the slow corner and hold by 2.2 ps (fast), 17.6 ps
(typical) and 36.5 ps (slow) in every mode; the worst slew has 1.0 ps to
spare. DRC on 504 windows, LVS and routing pass. Levels is open because the
slice's last whole run is open under its backlog miss. The run's figures are
in runs/signoff.csv.

A first sign-off run on T6 was ended by the kernel's out-of-memory killer
when the T7 ECO's detailed route (24 GB) ran beside it; the sign-off's own
process reached 34 GB during the drop analysis.

The static drop failed at both supplies, at the single point where the run
places each slice's 28.68 mW (the slice's centre, on M1)::

    fail drop/VDD: 2.7829 % (at most 2), 19.5 mV at u_slice3 (649.08, 47.877)
    fail drop/VSS: 3.0936 % (at most 2), 21.7 mV at u_slice1 (287.064, 47.493)

Table 3.1 compares those points with T5's sign-off, read from the voltage
files of both runs.

============= ============ ============ ======================================
Point         T5 (V)       T7 (V)       T7 drop
============= ============ ============ ======================================
u_slice3 VDD  0.699993     0.680520     2.78%
u_slice0 VDD  0.699991     0.685443     2.08%
u_slice1 VSS  0.000062     0.021655     3.09%
============= ============ ============ ======================================

Apart from these four points per supply, the worst top cells are the fill
cells in the row below each slice at the slice's centre line (1.71% on VDD,
2.14% on VSS); every point above y = 90 um stays under 1.2%. T5 read almost
no drop at the slice points, so the slices' current did not reach the grid
there in the same way; between T5 and T7 the top grid changed in the slice
halo (record T6). The cause was not found in this run.

4 Not run
=========

T7's hold fix into u_slice0 was not run. The typical corner was measured in
flat timing only, not in the flow.
