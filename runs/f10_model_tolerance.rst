.. ============================================================================
.. f10_model_tolerance.rst : record of run F10, slice models against flat
.. ============================================================================

===============================================
F10: slice models against flat timing (T14, R7)
===============================================

1 Run
=====

The top's sign-off times the four slices from the slice's timing models,
irqd_slice_slow, _typical and _fast.lib. F10 measures, at each slice pin,
how far those models are from flat timing of T14 with R7, in func mode at
slow, typical and fast. ``make top-model-tolerance``
(scripts/model_tolerance.tcl) runs two sta sessions a corner, one after the
other, two threads each:

- model: T14's final netlist with the slices as black boxes from the
  corner's model, T14's SPEF and the top's func SDC;
- flat: T14's and R7's final netlists, with R7's SPEF read under each slice
  instance, as ``make top-flat`` times them.

Both sessions take the budget reference from the top's own registers, and
both pick the same register at each corner. For every pin of the four slice
copies, each session writes the worst setup and hold slack through the pin,
the latest and earliest arrival at the loads past an output pin, and the
worst slew at those loads. scripts/model_tolerance.py takes flat less model
pin by pin and groups the differences by port name. It fails when a pin, a
slack or an arrival is found in one session only, when the two sessions
count the budgets from different registers, or when the model session
differs from the top's sign-off by more than 0.5 ps at a slice input.

The inputs were the sign-off run folders of T14 and R7 and the slice views
of the third release run, whose build folder RELEASE stands for::

    make top-model-tolerance FLAT_TOP=RELEASE/signoff/irqd FLAT_SLICE=RELEASE/signoff/irqd_slice \
      SLICE_VIEWS=RELEASE/irqd_slice/views

It took 14 min 42 s. The model sessions give the top's sign-off slack and
the flat sessions F9's::

    Corner   Session  Setup WNS   Hold WNS   Pins  Peak MB  Time s  Result
    slow     model         90.3       36.2    932     1122      42  ok
    slow     flat          15.6       33.4    932     2837     236  ok
    typical  model        189.8       17.1    932     1122      44  ok
    typical  flat         189.8       17.1    932     2835     244  ok
    fast     model        231.5        5.3    932     1121      45  ok
    fast     flat         231.5        1.5    932     2776     271  ok

    slow: model session against sign-off at 600 slice input checks, at most -0.04 ps apart
    typical: model session against sign-off at 600 slice input checks, at most +0.12 ps apart
    fast: model session against sign-off at 600 slice input checks, at most -0.06 ps apart

A first run of the same command gave the same session figures but ended
in FAIL, on 172 pins a corner whose slew was read in the model session
only, since an unused slice input is still a load as a model pin. The comparison now
leaves slew out of that rule. A start with the top folder's SPEF files
missing failed every session and compared nothing (exit status 2 from
make)::

    model_tolerance: missing .../parasitics/SS.spef
    model_tolerance: model slow failed, see .../tolerance/slow/model/session.log
    ...
    model_tolerance: compared 0 of 3 corners

On copies of the slow tables, a pin deleted from the flat table and a setup
slack blanked in the model table gave "u_slice2/notify_valid found in the
model session only" and "u_slice1/bist_valid setup is none in the model
session and 330.28 flat", and exit status 1.

2 Results
=========

Tables 2.1 to 2.3 give flat less model in ps, as min / mean / max over the
timed pins of the four copies. A negative slack difference means that the
model is optimistic. A late arrival difference that is positive, or an early
one that is negative, does the same. The main_clk row gives the edge at the
first clock buffer inside the slice (flat) less the edge at the model pin.

Table 2.1: slow

============ ====== ==== ====================== ===================== ===================== =====================
Ports        Dir    Pins Setup slack            Hold slack            Late arrival          Early arrival
============ ====== ==== ====================== ===================== ===================== =====================
update_*     input  116  -82.1 / -30.7 / -21.1  -22.9 / -16.7 / +34.9 ..                    ..
update_*     output 4    +8.0 / +10.0 / +10.8   -24.0 / -23.8 / -23.5 -11.0 / -10.4 / -9.2  -25.2 / -24.3 / -23.8
notify_*     input  4    -80.7 / -53.4 / -21.8  -21.7 / +3.4 / +26.2  ..                    ..
notify_*     output 140  +8.0 / +9.5 / +11.0    -28.4 / -25.4 / -23.3 -11.3 / -10.8 / -10.5 -26.0 / -25.0 / -23.8
bist_*       input  28   -106.4 / -77.6 / -54.8 +3.1 / +23.1 / +53.4  ..                    ..
bist_*       output 8    +8.8 / +10.3 / +11.0   -26.5 / -24.3 / -23.6 -11.1 / -10.9 / -10.8 -24.4 / -24.3 / -24.1
scan_*       input  32   -31.5 / -24.0 / -18.5  -21.8 / -17.1 / -9.7  ..                    ..
scan_*       output 32   -8.7 / +7.2 / +18.2    -36.6 / -26.4 / -13.0 -17.3 / -10.8 / -4.4  -37.6 / -29.3 / -21.8
cluster_rx_* input  112  -25.0 / -23.9 / -20.8  -22.9 / -22.2 / -20.8 ..                    ..
cluster_rx_* output 4    +8.9 / +8.9 / +9.0     -28.8 / -28.7 / -28.6 -11.2 / -11.2 / -11.1 -27.0 / -27.0 / -26.9
cluster_tx_* input  4    -22.9 / -22.8 / -22.7  -22.7 / -22.6 / -22.5 ..                    ..
cluster_tx_* output 104  +8.6 / +8.9 / +9.2     -29.1 / -27.2 / -26.1 -11.4 / -10.9 / -9.0  -29.1 / -25.3 / -24.3
main_rst_n   input  4    -78.9 / -71.0 / -63.8  +15.3 / +23.2 / +31.2 ..                    ..
main_clk     input  4    ..                     ..                    +14.8 / +14.8 / +14.9 +11.7 / +11.7 / +11.8
============ ====== ==== ====================== ===================== ===================== =====================

Table 2.2: typical

============ ====== ==== ===================== ===================== ===================== =====================
Ports        Dir    Pins Setup slack           Hold slack            Late arrival          Early arrival
============ ====== ==== ===================== ===================== ===================== =====================
update_*     input  116  -70.3 / -22.7 / -16.4 -14.9 / -10.4 / +31.3 ..                    ..
update_*     output 4    +6.6 / +7.5 / +8.4    -17.9 / -17.5 / -17.0 -8.6 / -8.5 / -8.3    -18.0 / -17.8 / -17.5
notify_*     input  4    -52.6 / -36.2 / -17.0 -14.2 / +5.3 / +23.2  ..                    ..
notify_*     output 140  +6.8 / +7.8 / +8.7    -20.2 / -18.6 / -17.5 -8.9 / -8.6 / -8.2    -19.4 / -18.7 / -18.0
bist_*       input  28   -83.6 / -57.5 / -36.9 -1.1 / +19.2 / +45.0  ..                    ..
bist_*       output 8    +7.4 / +8.0 / +8.7    -18.6 / -18.3 / -17.7 -8.8 / -8.7 / -8.5    -18.6 / -18.4 / -18.2
scan_*       input  32   -22.2 / -17.7 / -14.6 -14.2 / -11.2 / -6.4  ..                    ..
scan_*       output 32   -4.3 / +5.9 / +12.4   -26.9 / -19.0 / -9.2  -13.2 / -9.7 / -6.8   -29.5 / -22.3 / -16.8
cluster_rx_* input  112  -18.8 / -18.1 / -16.2 -15.0 / -14.6 / -14.0 ..                    ..
cluster_rx_* output 4    +7.9 / +8.0 / +8.0    -20.6 / -20.6 / -20.6 -9.0 / -8.9 / -8.9    -20.0 / -20.0 / -19.9
cluster_tx_* input  4    -17.6 / -17.6 / -17.5 -15.3 / -15.3 / -15.2 ..                    ..
cluster_tx_* output 104  +7.7 / +7.9 / +8.1    -20.7 / -19.4 / -18.6 -8.9 / -8.7 / -7.9    -20.7 / -18.6 / -17.9
main_rst_n   input  4    -55.9 / -49.4 / -42.2 +11.6 / +21.6 / +29.9 ..                    ..
main_clk     input  4    ..                    ..                    +15.8 / +15.9 / +15.9 +12.9 / +12.9 / +12.9
============ ====== ==== ===================== ===================== ===================== =====================

Table 2.3: fast

============ ====== ==== ===================== ===================== ===================== =====================
Ports        Dir    Pins Setup slack           Hold slack            Late arrival          Early arrival
============ ====== ==== ===================== ===================== ===================== =====================
update_*     input  116  -55.3 / -17.1 / -13.0 -10.8 / -7.6 / +17.0  ..                    ..
update_*     output 4    +5.5 / +6.0 / +6.5    -13.8 / -13.5 / -13.3 -6.9 / -6.8 / -6.5    -13.7 / -13.5 / -13.2
notify_*     input  4    -35.6 / -25.5 / -13.5 -10.3 / +3.8 / +16.8  ..                    ..
notify_*     output 140  +5.5 / +6.5 / +7.0    -15.6 / -14.5 / -13.4 -7.3 / -6.9 / -6.5    -15.4 / -14.6 / -13.8
bist_*       input  28   -66.7 / -45.2 / -29.3 -2.4 / +9.9 / +23.1   ..                    ..
bist_*       output 8    +5.8 / +6.5 / +7.1    -14.8 / -14.4 / -13.6 -7.2 / -7.0 / -6.6    -14.5 / -14.4 / -14.1
scan_*       input  32   -17.6 / -13.8 / -11.6 -10.2 / -8.3 / -5.1   ..                    ..
scan_*       output 32   -0.5 / +5.9 / +11.2   -21.0 / -14.6 / -8.3  -11.7 / -8.6 / -6.8   -24.7 / -17.9 / -13.6
cluster_rx_* input  112  -14.9 / -14.4 / -13.0 -11.1 / -10.8 / -10.1 ..                    ..
cluster_rx_* output 4    +6.8 / +6.8 / +6.9    -15.5 / -15.5 / -15.4 -7.3 / -7.3 / -7.2    -15.2 / -15.2 / -15.1
cluster_tx_* input  4    -14.1 / -14.1 / -14.1 -11.1 / -11.1 / -11.0 ..                    ..
cluster_tx_* output 104  +6.6 / +6.7 / +7.1    -15.3 / -14.6 / -14.1 -7.1 / -7.0 / -6.9    -15.2 / -14.4 / -13.9
main_rst_n   input  4    -38.6 / -34.1 / -28.3 +6.6 / +15.6 / +22.9  ..                    ..
main_clk     input  4    ..                    ..                    +16.9 / +16.9 / +16.9 +13.9 / +13.9 / +13.9
============ ====== ==== ===================== ===================== ===================== =====================

Of the 932 pins, 336 have no figure in either session: test_mode and
scan_enable (held at 0 by the func SDC), cluster_rx_data[36:0] and
update_data[15:10] (no load inside the slice, and no arc in the model), and
cluster_tx_data[38:0] (no load in the top).

The models are optimistic for setup at every slice input, and for hold at
every slice output. Into the slices, hold is optimistic where the edge at
the pin is sharp and mostly pessimistic where it is slow. Out of the slices,
setup is pessimistic but on scan_out[6] (all four copies at slow, by up to
8.7 ps, two at typical and one at fast).

3 Causes
========

The models hold one value for each input check and one clock-to-output
table for each output, indexed by output load alone (all 308 setup and hold
constraints are scalars). The model session derates each model arc as one
cell (466.4 ps late on u_slice0/bist_fail at slow, the model's 444.2 ps
times 1.05), while flat timing derates every cell and wire inside the slice
by the top SDC's 5%. The edge behind the clock pin is also later flat, by
the slice's own wire (the main_clk rows). On sharp edges, as at the cluster
pins (14 ps slew at slow), the difference is even: 21 to 25 ps at slow on
both input checks and 24 to 29 ps on the earliest clock-to-output.

Where the top's net reaches the pin slowly, the input check does not follow
the slew. u_slice0/bist_select[0] at slow, in the model session::

    45.8  194.9   71.1 1051.7 ^ place5544/Y (BUFx3_ASAP7_75t_L)
         492.5  159.1 1210.8 ^ u_slice0/bist_select[0] (irqd_slice)
                37.5 1617.8   library setup time
                     406.9   slack (MET)

and flat, where the buffer behind the pin drives its output 100.5 ps after
the edge that the model sees at the pin::

    45.8  194.9   71.1 1051.7 ^ place5544/Y (BUFx3_ASAP7_75t_L)
     0.5   29.3  259.6 1311.4 ^ u_slice0/hold6204/Y (BUFx2_ASAP7_75t_R)
                     300.5   slack (MET)

The slower stage also delays the earliest arrival inside, which is why
bist_*, main_rst_n and the slow update_* and notify_credit pins gain hold
in flat timing while they lose up to 106.4 ps of setup.

Table 3.1 gives six pins of u_slice0 at slow, with the slew at the loads
past each pin in the model session (ps).

=================== ====== ===== ============ =========== =========== ==========
Pin                 Dir    Slew  Setup, model Setup, flat Hold, model Hold, flat
=================== ====== ===== ============ =========== =========== ==========
bist_select[0]      input  492.5 406.9        300.5       373.6       423.7
main_rst_n          input  323.8 386.9        307.9       386.2       417.4
cluster_rx_data[40] input  12.0  217.2        193.7       141.7       119.6
cluster_tx_data[40] output 11.1  304.8        313.5       253.8       227.3
notify_valid        output 74.2  318.4        328.9       282.0       257.3
scan_out[3]         output 41.6  712.3        718.6       190.9       161.8
=================== ====== ===== ============ =========== =========== ==========

The models carry no max_transition either, so the top's sign-off does not
check the slew at the slice inputs. Flat, 15 of them exceed the kit's
320 ps at slow (11 at typical and at fast): test_mode on all four copies
(1,304 to 1,809 ps, one BUFx10 across the block), bist_background,
bist_select, bist_op and bist_valid (up to 528.0 ps), and update_data[9],
notify_credit and main_rst_n on one copy each (324 to 331 ps). A flat
max_slew report at slow names the same 15 buffers behind the pins and no
other pin.

4 Margins in the flow
=====================

The top's flow buffers every slice pin whose hold slack with the models is
below PIN_HOLD_MARGIN (15 ps, flow/irqd/config.mk), set from F5's 14.4 ps
out of a slice at fast. F10 reads more than that out of the slices at fast:
21.0 ps on scan_out, 15.6 ps on notify_*, 15.5 ps on cluster_rx_credit and
15.3 ps on cluster_tx_*. Into the slices it reads at most 11.1 ps at fast.
Flat hold still passes at fast (+1.5 ps, as in F9).

flow/irqd/pin_hold.tcl reads the hold slack at the slice pins as pin slack
with CRPR on. In the model session such a pin read 39.1 ps better than the
worst setup path through it (u_slice0/bist_fail at slow, 644.4 against
605.3 ps), since the pin took the CRPR credit of another path to the same
endpoint. Whether the same happens to hold at the pins that the flow
buffers was not looked at.

5 Unchecked
===========

Only func mode was measured. The shift mode budgets of the scan_* and
test_mode pins and the bist mode were not. The figures hold for T14's nets
at the slice pins. The slew part of them changes with any change to those
nets.

The slack at a pin is read with CRPR off, and 200 pins a session (one for
each port name and copy) were searched again with CRPR on and agreed within
0.05 ps. The rest were not searched. The clock pin has no such check. Slew
was judged against the limit from the pins' tables and from one flat
max_slew report at slow, and max_capacitance was not looked at. The SPEF
of each level is one extraction for all three corners.
