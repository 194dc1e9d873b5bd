.. ============================================================================
.. t9_t10_top_routed_stages.rst : typical clock slew and slice-pin hold, T9, T10
.. ============================================================================

================================================================
T9 and T10: clock-pin slew at typical, hold at the slice pins
================================================================

This record follows T8's two open misses: sign-off's clock-pin slew at the
typical corner (61.4 ps on one pin, limit 60 ps) and flat timing's hold at
the fast corner (-1.0 ps on one path into u_slice0). Both are mended on
T8's routed and repaired database by two new scripted stages after the
flow's ECO, so T8's route is kept. Runs used four threads, the detailed
route eight.

1 Clock-pin slew at the typical corner (T9)
===========================================

1.1 Cause
---------

Sign-off limits the slew at every register and macro clock pin at the
typical corner only (60 ps on ASAP7). The flow loads the slow and fast
corners, where the Liberty limits are far above it, so no stage of the
flow saw the typical figure. The pin over the limit is on the leaf net
clknet_leaf_15_main_clk: one BUFx12 (RVT) drives 17 registers and
u_msi_table0's clock pin, whose 25 fF is most of the net's 38.7 fF. The
macro pin lies 25 um east of the driver, and the register at the net's far
east end reads 61.4 ps, the macro pin 59.1 ps (sign-off's figures on T8, and
this stage's own on T8's flow extraction: the same to 0.1 ps). Over all
4,350 clock pins of T8 the typical slew is 0.64 to 0.84 times the slow
one, so no slow-corner bound would have stood for the typical limit.

1.2 Stage
---------

``top-vt`` (flow/irqd/vt_eco.tcl) reads the repaired database with the
typical corner alone, as sign-off does, and swaps the driver of every clock
pin above 57 ps (the limit less 3 ps) one Vt faster until none is above it.
The kit's Vt flavours differ only in their implant layers, so the wires
stay. A second session then judges the result at the slow and fast
corners: setup, hold at both, and every slew and capacitance limit must
still be met, or the stage stops.

On T8's database (T9)::

    Worst clock-pin slew before: 61.4 ps, 2 pins over
      register_table_write_data[31]$_SDFFE_PN0P_/CLK                 61.4
      u_msi_table0.u_macro/clk                                       59.1
    Round 1: clkbuf_leaf_15_main_clk    BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_L
    Round 2: clkbuf_leaf_15_main_clk    BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
    Worst clock-pin slew after: 54.8 ps
    After, judged    slow setup 90.2 hold 36.2   fast setup 231.5 hold 5.3
    Slew and capacitance misses: 0

T9's final report equals T8's (29,556 own cells, 3,882.3 um2, setup
+90.2 ps, hold +5.3 ps fast and +36.2 ps slow).

1.3 The stage seen to fail
--------------------------

Run on T9's database by hand, outside build/ (t9neg):

- with a target of 40 ps, no Vt meets it: ``[ERROR FLW-0963] vt_eco:
  clkbuf_leaf_15_main_clk (BUFx12_ASAP7_75t_SL) has no faster Vt``;
- the judge on T8's route before its ECO and clock tuning (36 slew and
  capacitance misses, hold -9.2 ps at fast): ``[ERROR FLW-0967] vt_eco: the
  swaps broke timing or an electrical limit``.

2 Hold at the slice pins (T10)
==============================

2.1 Cause
---------

The top is timed with the slices' views. A view's arcs hold the slice's own
clock tree and its first and last stages at nominal delay, and the top's 5%
derates fall only on the top's cells and wires. Flat timing puts the
derates inside the slices too: the capture clock of a path into a slice
arrives later, the launch clock of a path out of one earlier. On T8 at the
fast corner the two boundary paths nearest zero read, with the views
(T9's final netlist and flow extraction, every slice pin listed) and flat
(F5):

=============================================== ============ ========== ==========
Path                                            Views (ps)   Flat (ps)  Difference
=============================================== ============ ========== ==========
slice_scan_in_band[0] to u_slice0/scan_in[0]    +8.9         -1.0       9.9
u_slice3/scan_out[2] to slice_scan_out_band[26] +19.3        +4.9       14.4
=============================================== ============ ========== ==========

Of the 596 slice pins with a timed path, only u_slice0/scan_in[0] is under
15 ps with the views; the next input is at 22.3 ps and the next output at
19.3 ps. The short path is a register beside the slice's scan input, an
inverter, and the pin.

2.2 Stage
---------

``top-hold`` (flow/irqd/pin_hold.tcl) extracts the repaired database, and
gives every slice pin whose hold slack with the views is under
PIN_HOLD_MARGIN (15 ps, the larger of the two differences above) a BUFx2
delay buffer on the top's side: before an input, after an output for all
its loads. It checks the pin's setup after each buffer, adds at most four,
places the new cells with all others locked, takes the wires off the
changed nets and routes them again (the ECO stage's method). With no short
pin it copies the database. The Vt stage then reads its result.

A dry run on T9's repaired database (no detailed route)::

    u_slice0/scan_in[0]                          8.9
    u_slice0/scan_in[0]                      buffer 1: hold    19.8 ps, setup   812.6 ps
    After: setup WNS 90.2 ps (slow), hold WNS 5.3 ps (fast), 1 buffers
    [INFO FLW-0974] pin_hold: 2 nets to route again

With a margin of 200 ps the stage stops: ``[ERROR FLW-0971] pin_hold:
u_slice0/bist_background still 134.998566 ps after four buffers``. That run
also shows a weakness: the pin's slack fell from 141.3 to 135.0 ps with four
buffers after an output. Between insertion and the route the new nets have
no parasitics and the split net keeps its extracted ones, so the stage's
figures after a buffer are estimates; the Vt stage's judge and the final
report read the routed result again.

2.3 T10
-------

T10 is T9's repaired database through ``top-hold``, ``top-vt``,
``top-fill`` and ``top-final``.

``top-hold`` found u_slice0/scan_in[0] alone under the margin, put one
buffer before it (hold 19.8 ps with the views, setup 812.6 ps) and routed
the two changed nets again: 36 min at eight threads, 27.6 GB at its peak,
0 router violations after the fourth pass. ``top-vt`` then made the same
swap as on T9. Final report: 29,557 own cells, 3,882.4 um2, setup
+90.3 ps (slow), hold +5.3 ps (fast) and +36.2 ps (slow), no slew or
capacitance miss.

3 Flat timing of T10 (F6)
=========================

``make top-flat`` with T10's final netlist and flow extraction and R4's
sign-off netlist and parasitics, two threads a session (9 sessions, 144 to
171 s each, 2.9 GB each)::

    Mode   Corner  Setup WNS  Hold WNS  Cross setup WNS  Cross hold WNS
    func   slow         15.6      33.4            180.9            67.2
    shift  slow        517.9      33.4           7566.2            67.2
    bist   slow         15.6      33.4            180.9            67.2
    func   typical     189.8      17.1            333.9            27.7
    shift  typical     723.1      17.1           7821.6            27.7
    bist   typical     189.8      17.1            333.9            27.7
    func   fast        231.5       4.4            421.0             4.4
    shift  fast        837.6       4.4           7991.3             4.4
    bist   fast        231.5       4.4            421.0             4.4

Flat timing now meets setup and hold at every corner in every mode (F5:
-1.0 ps at fast). The worst hold is the path out of u_slice3 into
slice_scan_out_band[26] (+4.4 ps; +4.9 on F5), whose pin had 19.3 ps with
the views, over the margin. The setup figure at slow is the slice's own
path inside u_slice1 (u_receive to a bank clock gate), as in F5.

The registers are still not within 10 ps of each other. At the fast corner
the top's 3,877 registers have a mean arrival of 449.6 ps and each slice's
475.1 to 476.6 ps (26.5 ps apart; F5: 26.9). Neither new stage moves a
clock edge of the top's tree, and closing the gap moves hold at both
directions of the slice boundary, which is within 5 ps of zero at fast on
one path each way; a balance that counts the derates on the slice tree
needs a new clock tree and hold repair (record T8), and has not been run.
