.. ============================================================================
.. t11_register_window.rst : record of runs F7 and T11
.. ============================================================================

===============================================
otterburn-irqd: the register window (F7, T11)
===============================================

1 What was open
===============

The design review's slice clock trunk row asks that the top's registers and
the slices' registers see main_clk within 10 ps of each other at slow,
typical and fast. Flat timing of T10 with R4 (F6) put the top's registers
17.0 ps (slow), 22.5 ps (typical) and 26.4 ps (fast) before the slices'.
The top's tree scales 1.742 from fast to slow and the slices' path 1.681,
so no plain delay on one side can close both corners: a buffer moves the
slow arrival about 1.65 times as much as the fast one, a Vt swap about 3
times (record T10, section 4.1). And the flow balanced against the slices'
insertion delay from the views, which leave out the SDC's 5% late derate
on the slice's own tree.

2 Run F7: flat timing of T10 with the slice pin edges
=====================================================

scripts/flat_timing.tcl now writes the register window into each func
session's clock report (the top's mean less the mean of the four slices'
means), the edge at each slice's clock pin (read at the cells that the
pin's net reaches inside the slice, since a hierarchical pin has no arrival
of its own), and a summary line that fails when a corner is more than
10 ps out or gives no figure.

F7 is ``make top-flat`` in func mode on T10's flow build (6_final.v and
6_final.spef) with R4's sign-off folder, two threads a session::

    flat_timing: func slow: register window, top less slices -16.9 ps
    flat_timing: func typical: register window, top less slices -22.4 ps
    flat_timing: func fast: register window, top less slices -26.3 ps

The same func sessions on the flow's side (flow/irqd/window.tcl on T10's
6_final.odb and 6_final.spef, slow, typical and fast loaded, with no flat
allowance) read the window with the views at +7.7 ps (slow), -6.3 ps
(typical) and -14.7 ps (fast). The difference, 24.6, 16.1 and 11.6 ps, is
what flat timing adds to the slices' register arrival over the edge at the
pin plus the views' insertion delay (279.9, 206.4 and 162.6 ps): 8.8%, 7.8%
and 7.1% of it, the 5% late derate and the rest from the slice's own wire
behind its pin (flat reads u_slice2's pin edge at 318.6 ps at fast, at the
first buffer inside, where the views read 301.8 ps at the pin). The flow
now carries it as WINDOW_SLICE_EXTRA (flow/irqd/config.mk), which holds
while the slices' views and the trunk's last buffers stay as they are.

A second F7 session, fast alone, was the new check's first run on a known
bad input: T10's window at fast, -26.3 ps, ends in "Register window, func
mode, top less slices (ps, at most 10 apart): fast -26.3: FAIL" and exit
status 1.

3 The window stage
==================

flow/irqd/window.tcl plans the change on the timer and writes no database.
It loads slow, typical and fast with the ECO stage's extraction, counts the
slices' register arrival as the edge at their pin plus the views' insertion
delay plus WINDOW_SLICE_EXTRA, and tries:

- the register tree's trunk levels, counted from its root (T10 has eleven
  levels of 1, 2, 2, 2, 2, 4, 8, 8, 8, 32 and 32 BUFx12 RVT buffers below
  the delay chain; the twelfth drives the registers and is left alone):
  levels 1 to L-1 in SLVT and level L in LVT or SLVT, L from 1 to 11;
- LVT BUFx4 delay buffers added to the chain between the port and the tree,
  before its middle buffer, whose step it measures by adding one.

It takes the pair with the smallest worst corner, counted linearly from the
measured step, then counts that setting with one buffer fewer, as many and
one more on the timer and keeps the best. pin_hold.tcl then carries the plan
out: the swaps before the incremental route opens, so that the swapped cells
keep their wires, the buffers inside it, and then its own hold buffers at
the slices' pins on the new clock. One detailed route serves both.
flow/irqd/rules.mk runs both in top-hold with CORNERS = slow typical fast.

4 Run T11
=========

T11 is T10's input to top-hold (T8's route after the ECO stage,
5_2_eco.odb) through top-hold, top-vt, top-fill and top-final at commit
aa51a08, with R4's views (driver outside the repository, as for T10).

The plan on T10's ECO database, from the stage log::

    window: delay chain of 8 buffers, register tree of 11 levels (1/2/2/2/2/4/8/8/8/32/32 buffers)
    window: registers less slices (ps) as routed: slow -17.5, typical -22.9, fast -26.8
    window: one delay buffer moves the registers (ps): slow 25.0, typical 18.5, fast 14.5
    window: 7 Vt swaps and 3 delay buffers, registers less slices (ps): slow 2.4, typical -0.3, fast -1.6

The swaps are the tree's first three levels in SLVT (clkbuf_0_main_clk,
clkbuf_1_{0,1}_{0,1}_main_clk) and its fourth in LVT
(clkbuf_1_{0,1}_2_main_clk). One delay buffer moves the slow arrival 1.72
times as much as the fast one. With the three buffers counted linearly
(75.0 ps at slow, 43.5 ps at fast), the swaps take about 55 ps from the slow
arrival and 18 ps from the fast one, three times as much at slow, as the
what-if of record T10 found; together they move slow by +19.9 ps and fast
by +25.2 ps on the timer. The same script as committed, run again by hand on the same
inputs, wrote the same plan.

pin_hold then found two slice pins under the 15 ps margin with the views
on the new clock (u_slice3/scan_out[2] at -5.9 ps, scan_out[1] at
+11.2 ps), gave them three delay buffers, and routed 9 nets again: 37 min 51 s
at 8 threads, peak 28.1 GB, no violation left. The Vt stage made T10's swap
again (clkbuf_leaf_15_main_clk to SLVT, clock-pin slew 61.4 to 54.8 ps at
typical).

The first attempt of top-hold ran beside a drop analysis (``signoff run
--only ir``, 23 GB) and was ended by the kernel's out-of-memory kill in its
detailed route; the drop run was stopped and top-hold run again alone. With
three corners loaded and the router at 8 threads, top-hold must not share
the machine with a top sign-off or a drop analysis.

T11's final report (flow extraction): 29,562 cells of its own, 3,882.8 um2;
setup +90.3 ps (slow), hold +5.3 ps (fast), +36.2 ps (slow). The mean
main_clk arrival at the top's registers moved from 449.6 to 475.7 ps at
fast and from 783.2 to 804.7 ps at slow. The final report's "Slice
registers" lines still count the views' insertion delay alone, without the
flat allowance, so they read the slices 11 to 29 ps early; flat timing is
the measure of the window.

5 Run F8: flat timing of T11
============================

``make top-flat`` on T11's flow build (6_final.v, 6_final.spef) with R4's
sign-off folder, all modes and corners, two threads a session::

    Mode   Corner  Setup WNS  Hold WNS  Cross setup WNS  Cross hold WNS
    func   slow         15.6      33.4            157.7            60.5
    shift  slow        517.9      33.4           7543.1            60.5
    bist   slow         15.6      33.4            157.7            60.5
    func   typical     189.8      17.1            310.3            28.7
    shift  typical     723.1      17.1           7797.9            28.7
    bist   typical     189.8      17.1            310.3            28.7
    func   fast        231.5       1.5            394.6             1.5
    shift  fast        837.6       1.5           7964.9             1.5
    bist   fast        231.5       1.5            394.6             1.5
    Register window, func mode, top less slices (ps, at most 10 apart): slow 4.4, typical 1.3, fast -0.3: PASS

Mean main_clk arrival at the registers, func mode:

========= ========= ================== ==================== ============= =============
Corner    Top (ps)  Each slice (ps)    Slices' mean (ps)    Top - slices  F6 (T10)
========= ========= ================== ==================== ============= =============
slow      804.7     798.8 to 801.2     800.3                +4.4          -17.0
typical   597.0     594.7 to 596.3     595.7                +1.3          -22.5
fast      475.7     475.1 to 476.7     476.0                -0.3          -26.4
========= ========= ================== ==================== ============= =============

The window is closed at every corner, and flat timing still meets setup and
hold at every corner in every mode. The worst hold is still the path out of
u_slice3 into slice_scan_out_band[26] at fast, now +1.5 ps (F6: +4.4 ps):
the top's band register sees the edge 26 ps later, and the pin's two delay
buffers gave back 22 ps of it. Setup across the slice pins fell by as much
as the top moved (slow +180.9 to +157.7 ps) and is far from binding.

6 Sign-off of T11
=================

``signoff run signoff/irqd.toml -D top_build=<T11> -j 6 --record``
(sign-off 1.6d, 3 h 7 min; figures in runs/signoff.csv)::

    PASS  lvs          7 of 7 items passed, 5280 s
    PASS  slack        63 of 63 items passed, 6102 s
    PASS  clocks       24 of 24 items passed, 8083 s
    PASS  drc          3 of 3 items passed, 9068 s
    OPEN  ir           0 of 2 items passed, 9089 s
            fail drop/VDD: 2.3279 % (at most 2), 16.3 mV at u_slice3 (649.08, 47.877) [open: tool: ...]
            fail drop/VSS: 2.4791 % (at most 2), 17.4 mV at u_slice1 (287.064, 47.493) [open: tool: ...]
    PASS  routing      5 of 5 items passed, 11178 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN irqd (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes but the two on the pending list, as on T10. Setup
+90.3 ps (slow), hold +5.3 ps (fast), +17.1 ps (typical), +36.2 ps (slow),
the same in func, shift and bist; clock-pin slew at typical 54.8 ps; clock
latency 756.3 ps (T10: 735.7 ps) and skew 148.0 ps at slow; port skew
37.7 ps; 29,562 placed cells, 3,882.8 um2. The drop analysis of sign-off
1.6d reads what 1.2 read on T7 and T10 (2.33% and 2.48%), and ``make
top-slice-drop`` on this run's drop folder reads what it read on T10: PASS.
The run took longer than T10's (2 h 42 min) since flat timing, scan and
BIST ran beside it.

Other checks on T11's netlists and database:

- tests/scan/run.sh --level top (``make test-scan-top`` on T11's final
  netlist and database and R4's netlist): SCAN PASS, all 40 chains.
- tests/bist/run.sh --final, both runs of ``make test-bist-netlist`` on
  T11's and R4's netlists: BIST PASS fault-free (20,679 main_clk cycles),
  and BIST PASS with one stuck bit in each of the 19 macros.
- ``make top-sram-paths`` on T11 (flow extraction): 15 pin groups, no miss;
  setup +168.7 ps (u_config, slow), hold +10.4 ps (u_msi_table1 write data,
  fast), as on T10.

7 What was not checked
======================

- F8 used T11's flow extraction, not sign-off's per-corner parasitics (on
  T10 the two agreed to 0.1 ps on the clock slew checked).
- The window allowance was measured once, on T10; nothing checks it when
  the slice's views change. Flat timing is the check of the result.
- pin_hold.tcl still judges a pin right after a buffer on the split net's
  old parasitics (record T10); the routed result is judged by the final
  report and by flat timing, not pin by pin against the margin.
