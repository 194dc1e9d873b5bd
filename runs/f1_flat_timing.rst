.. ============================================================================
.. f1_flat_timing.rst : flat timing of both levels
.. ============================================================================

=================================
F1 and F2: flat timing of irqd
=================================

``make top-flat`` times the top's final netlist with the slice's final
netlist in each of the four copies, each level's SPEF read by its path, in
one sta session per corner and mode. F1 timed T4 with R3, F2 timed T5 with R4.
Each session took about 2.5 minutes and 2.9 GB at two threads.

1 Results
=========

Table 1.1 gives the summary of F2 (slack in ps). The cross columns count only
paths through a slice boundary pin.

====== ====== ========= ========= ========= ========= ============ ============ ======
Mode   Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Cross setup  Cross hold   Result
====== ====== ========= ========= ========= ========= ============ ============ ======
func   slow   +15.0     0.0       -3.7      -4.2      +107.0       -3.7         ok
shift  slow   +527.2    0.0       -1.8      -1.8      +8,666.3     -1.8         FAIL
bist   slow   +15.0     0.0       -3.7      -4.2      +107.0       -3.7         ok
func   fast   +243.7    0.0       -38.0     -1,218.5  +416.5       -38.0        ok
shift  fast   +844.1    0.0       -36.1     -1,018.9  +8,976.5     -36.1        FAIL
bist   fast   +243.7    0.0       -38.0     -1,218.5  +416.5       -38.0        ok
====== ====== ========= ========= ========= ========= ============ ============ ======

F1 on T4 and R3 gave setup -45.0 ps (the slice's own miss) and hold -119.9 ps
(slow) and -80.9 ps (fast), with the slices' registers 243 to 260 ps (slow)
and 130 to 164 ps (fast) after the top's. In F2 they lie 11 to 64 ps after
the top's mean at the fast corner::

    Level       Registers   Earliest       Mean     Latest
    top              3874      457.9      488.2      567.5
    u_slice0         4676      507.1      520.3      542.9
    u_slice3         4676      539.2      552.4      574.9

Every hold miss left is on a cluster 3 input into u_slice3, led by::

    -38.0  top > u_slice3     u_slice3/u_receive.port[1]$_DFF_P_/D
                              cluster3_rx_data[38]

2 Findings
==========

The port budgets count from the register nearest the mean clock arrival. In
the top's own timing with the slice views these are only the top's registers,
while flat timing counts the slices' 18,704 registers as well, so the budget
reference moves (by +198 ps at the slow corner in F1). Flat and hierarchical
figures on the port paths therefore differ by construction.

Both shift sessions fail: 1,904 registers in each slice copy, behind the bank
clock gates (ICGx1) whose SE is held at 1 by test_mode, get only a falling
edge of main_clk in sta, which disables the gate's clock arc under a constant
SE. Their shift paths are therefore not timed by this script. The slice's
sign-off times clock gates held open, and its shift mode passes.

3 Unchecked
===========

The typical corner was not run. The SPEF of each level is the flow's one
extraction, which serves both corners. The bad inputs that the script was
seen to fail on are a missing SPEF, a SPEF with a syntax error, a SPEF with
its last 50 nets removed (342 loaded nets without parasitics), and a missing
top folder.
