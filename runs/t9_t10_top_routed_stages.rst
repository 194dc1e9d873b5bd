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

scripts/flat_timing.tcl (as ``make top-flat`` runs it) with T10's final
netlist and flow extraction and R4's sign-off netlist and parasitics, two
threads a session (9 sessions, 144 to 171 s each, 2.9 GB each)::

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
475.1 to 476.6 ps (26.4 ps from their mean; F5: 26.9). Neither new stage moves a
clock edge of the top's tree, and closing the gap moves hold at both
directions of the slice boundary, which is within 5 ps of zero at fast on
one path each way; a balance that counts the derates on the slice tree
needs a new clock tree and hold repair (record T8), and has not been run.

Other checks on T10's netlists and database:

- tests/scan/run.sh --level top, as ``make test-scan-top`` runs it, on
  T10's final netlist and database and R4's netlist: SCAN PASS, all 40
  chains shift through (about 6 min).
- tests/bist/run.sh --final, both runs as ``make test-bist-netlist`` makes
  them, on T10's and R4's netlists: BIST PASS fault-free (20,679 main_clk
  cycles from start to done), and BIST PASS with one stuck bit in each of
  the 19 macros (tests/cases/bist/faults.txt), each macro's fail flag and
  first failing address read over AHB-Lite and the test port as expected.
- ``make top-sram-paths BUILD=...`` (T10, flow extraction): 15 pin groups, no miss;
  setup +168.7 ps (u_config, slow), hold +10.4 ps (u_msi_table1 write data,
  fast). T8 read +18.0 ps on that group: its write data come from the
  registers register_table_write_data[*], which the Vt swap of
  clkbuf_leaf_15_main_clk clocks earlier, and u_msi_table0's inputs gained
  as much (addr_in +34.8 to +43.0 ps) since its clock pin is on that leaf.

3.1 Sign-off of T10
-------------------

``signoff run signoff/irqd.toml -D top_build=<T10> -j 6 --record``
(2 h 42 min; figures in runs/signoff.csv)::

    PASS  lvs          7 of 7 items passed, 1943 s
    PASS  drc          3 of 3 items passed, 5191 s
    OPEN  ir           0 of 2 items passed, 6127 s
            fail drop/VDD: 2.3279 % (at most 2), 16.3 mV at u_slice3 (649.08, 47.877) [open: tool: ...]
            fail drop/VSS: 2.4791 % (at most 2), 17.4 mV at u_slice1 (287.064, 47.493) [open: tool: ...]
    PASS  slack        63 of 63 items passed, 6768 s
    PASS  clocks       24 of 24 items passed, 7953 s
    PASS  routing      5 of 5 items passed, 9702 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN irqd (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes but the two on the pending list: the drop, a ``tool:``
row (record T8; the same 2.33% and 2.48% as T7 with the bump feed), and
levels, open while the slice's own run is open under its backlog miss.
Slack: setup +90.3 ps (slow), hold +5.3 ps (fast), +17.1 ps (typical),
+36.2 ps (slow), the same in func, shift and bist; clock-pin slew at
typical 54.8 ps; clock latency 735.7 ps and skew 147.8 ps at slow; port
skew 37.8 ps; DRC on 504 of 2,516 windows with no judged marker; LVS
passes. ``make top-slice-drop`` on this run's drop folder reads what it read
on T7's (VDD at most 1.14% under the slices, VSS 1.02%; 1.24% and 1.49%
elsewhere): PASS.

4 The register window: what a fix needs
=======================================

Mean arrival of main_clk at the registers in F6, func mode (slices: the
four slices' means and their mean):

========= ========= ================== ==================== =============
Corner    Top (ps)  Each slice (ps)    Slices' mean (ps)    Top - slices
========= ========= ================== ==================== =============
slow      783.2     798.7 to 801.0     800.2                -17.0
typical   573.1     594.6 to 596.2     595.6                -22.5
fast      449.6     475.1 to 476.6     476.0                -26.4
========= ========= ================== ==================== =============

The top's tree scales 1.742 from fast to slow (783.2 / 449.6) and the
slices' path (trunk and own tree) 1.681, so the top is early by more at fast than at slow. Any
delay added to the top, or taken from the trunk, changes the slow figure by
1.5 to 1.8 times the fast one: the kit's Liberty gives BUFx4 a slow/fast
delay ratio of 1.54 (SLVT), 1.65 (LVT) and 1.81 (RVT), and BUFx12 1.50,
1.60 and 1.76 (rise, 10 ps input edge, 2.88 fF). So no such change alone
can move the fast error by 26.4 ps and the slow one by only 17.0 ps: the
two trees' scaling must be matched. With those ratios that takes about
114 ps (fast) of SLVT BUFx4 delay added before the top's register tree and
about 88 ps (fast) of RVT BUFx4 delay added to the shared trunk, or the
top's own tree swapped to a lower-ratio Vt, which shortens it. Either moves hold on both sides of
every slice pin and needs a new clock tree, hold repair and route. The
flow's balance (post_cts.tcl, clock_tune.tcl) also counts the slices'
insertion delay from the views without the 5% late derate that flat timing
puts on it. Neither has been run as a layout; the window stays open.

4.1 Vt what-if, flat
--------------------

To see how the scaling moves, F6's func sessions at slow and fast were run
again by hand (a copy of scripts/flat_timing.tcl up to its constraints,
outside the repository, two threads each) with cells swapped in the timer
only (replace_cell, no layout change; the wires and their parasitics are
T10's). Mean main_clk arrival at the registers, in ps:

=============================================== ============== =============== ============ ============
Case                                            Top - slices,  Top - slices,   Hold WNS,    Setup WNS,
                                                fast           slow            fast         slow
=============================================== ============== =============== ============ ============
T10 as built                                    -26.3          -16.9           +4.4         +15.6
A: the top's 369 main_clk tree buffers SLVT     -84.5          -192.2          -39.2        +15.6
B: A and the 8 delay buffers SLVT               -93.4          -227.3          -46.9        +15.6
C: B and the 11 RVT/LVT trunk buffers RVT       -115.5         -283.6          -69.1        -39.1
=============================================== ============== =============== ============ ============

The top's tree in SLVT (case A) arrives 58.2 ps earlier at fast and
175.3 ps earlier at slow: a Vt swap changes the slow figure about three
times as much as the fast one, and a plain buffer about 1.7 times. The two
together can give the change that the window needs (+26.3 ps at fast,
+16.9 ps at slow, top later): with a fraction of the top's tree swapped to
SLVT that speeds it by b at fast (3 b at slow) and plain LVT delay d added
before it (1.65 d at slow, the Liberty ratio of BUFx4 LVT), d - b = 26.3
and 1.65 d - 3 b = 16.9 give b = 19.6 ps and d = 45.9 ps: about a third of
the tree's delay in SLVT (b against case A's 58.2 ps), whole levels from
the root so that every register moves alike, and three or four more LVT
BUFx4 before the tree (13.3 ps each at fast in F5's paths). The
ratios are the cases' averages, so the figures are a starting point for the
clock tree stage, not a result. The boundary's hold then moves by the same
amounts (slice to top about 26 ps worse at fast), which the slice-pin hold
stage would have to repair.
