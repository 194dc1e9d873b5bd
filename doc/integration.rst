.. ============================================================================
.. integration.rst : notes for integrating irqd into the chip
.. ============================================================================

==================================
otterburn-irqd: integration notes
==================================

1 Levels and views
==================

``irqd`` is delivered as one hard block, the top level with four placed copies
of the hardened slice ``irqd_slice``. The chip sees only the top's ports,
which are specified in *Ports and registers*, section 2. The slice views are
handed over as well, because the chip's test integration and its flat timing
need them.

Table 1.1 lists the views. ``make handoff`` writes them into
``build/handoff/irqd_slice`` and ``build/handoff/irqd``. In the file names,
CORNER stands for slow, typical or fast, and MODE for func, shift or bist.

================ ============================ ===================== ==========================================
View             irqd_slice                   irqd                  Made from
================ ============================ ===================== ==========================================
abstract         irqd_slice.lef               irqd.lef              final database
timing model     irqd_slice_CORNER.lib        irqd_CORNER.lib       final database and the sign-off
                                                                    parasitics of the corner, one session a
                                                                    corner
insertion delay  irqd_slice_latency.txt       irqd_latency.txt      the same sessions
layout           irqd_slice.gds               irqd.gds              flow GDS, at the top with the slice and
                                                                    SRAM layouts merged
netlist          irqd_slice.v                 irqd.v                sign-off run
parasitics       irqd_slice_CORNER.spef       irqd_CORNER.spef      sign-off run
constraints      irqd_slice.MODE.sdc          irqd.MODE.sdc         the repository's SDC of the mode,
                                                                    resolved on the final netlist
port budgets     irqd_slice_budgets.csv       irqd_budgets.csv      the resolved SDC files
record           manifest.json                manifest.json         ..
================ ============================ ===================== ==========================================

The timing models are written from constraints without ``set_driving_cell``,
because the model would otherwise count the clock port's driver into every
arc. Each corner is written in a separate session, so that the fast model
keeps the fast clock-to-output. The top's models are timed with the slice
models of the same hand-off. The resolved SDC files name the register that
each port budget counts from (section 3) and need no script of the project's.

The manifest gives the run and sign-off report that each level came from, the
report's verdict and the checks that did not pass, the git commit, and the
size and sha256 of each view with the file it was made from. ``make
handoff`` fails when an input is missing, when a flow database differs from
the one that sign-off judged, when the verdict is not PASS, or when a
repository file that the views rest on differs from the commit.
``HANDOFF_DRAFT=1`` writes the views in the last two cases and marks the
manifest as a draft. The sources are given as make variables, with the
project's build folders as defaults (``HANDOFF_SLICE_BUILD``,
``HANDOFF_TOP_BUILD``, ``HANDOFF_SLICE_RUN``, ``HANDOFF_TOP_RUN``).

The slice's views come from a layout that is R4's bit for bit, whose
sign-off passed before the bench's backlog run was added and is now open
under that run's listed miss, and the top's from T11's layout, whose
sign-off is open on its drop check (a fault of the analysis' model, record
T8) and on its levels check, open while the slice's own run is open (record
T11). Both sets are therefore drafts. Both were last written from R7 and
T14 (T11's layout, whose sign-off T14's repeats) in the build of a clean
checkout of commit ``da33f1b`` (``make handoff HANDOFF_DRAFT=1``, the third
release run, record R7 and T14). The three SPEF files of a
level are one extraction: the kit has one set of extraction rules, so the
corners differ in the cells' Liberty and in the 5% derates, not in the
parasitics. Figures below that the
top's next run will change are marked with their run. Every figure that rests on the SRAMs' Liberty,
which has a typical view only, is an estimate, and so is every view timed with
it. The BIST and scan port map is given in *Test integration*.

2 Clocks
========

2.1 Entry points
----------------

main_clk (850 MHz) and fabric_clk (500 MHz) are asynchronous to each other.
Table 2.1 gives their pins. Both are on M5 on the north edge, and the x
positions are those of T5.

=========== ========== ================ ============================================================
Clock       Pin x (um) Reset pin x (um) Registers reached
=========== ========== ================ ============================================================
main_clk    369.18     365.20           the top's main-domain registers and the clock pins of the
                       (main_rst_n)     four slices, each slice with its own tree
fabric_clk  283.16     285.18           the AHB-Lite slave, the message skid buffer, the FIFO write
                       (fabric_rst_n)   side and the fabric side of the register handshake
=========== ========== ================ ============================================================

The cluster links are synchronous to main_clk, so each core cluster's link
logic runs on the same main_clk. The messages and AHB-Lite are synchronous to
fabric_clk. The wired lines are asynchronous, and a wired line must hold each
level for at least two main_clk cycles to be sampled.

2.2 Insertion delay
-------------------

The insertion delay is the mean clock arrival at a level's registers,
counted from its clock pin. The chip's tree should reach the top's clock pins
early by this delay. Inside the block, the top's tree delays the top's registers
to where the slices' registers see the edge, and the top's figure stands for both.
Table 2.2 gives the delay at each corner. The latency files come from the
view sessions, which leave out the clock port's driver. Sign-off times the
port with its BUFx4 driver and gives higher figures.

=========== =========== ================================ ======== ======== ========
Clock       Level       Source                           slow     typical  fast
=========== =========== ================================ ======== ======== ========
main_clk    irqd        irqd_latency.txt (T14)           746.6    554.7    442.7
main_clk    irqd        sign-off (T14)                   756.3    561.1    447.2
fabric_clk  irqd        irqd_latency.txt (T14)           123.4    88.6     68.6
fabric_clk  irqd        sign-off (T14)                   142.4    99.9     76.2
main_clk    irqd_slice  irqd_slice_latency.txt (R4)      279.9    206.4    162.6
main_clk    irqd_slice  sign-off (R4)                    317.6    226.6    174.5
=========== =========== ================================ ======== ======== ========

All figures are in ps. The sign-off figures are the mean arrival at the
top's own registers in its timing sessions (func mode). Sign-off gives a
clock skew of 148.0 ps at the top (T14, as T11) and 49.4 ps in the slice
(R4 to R7). T14's figures are T11's (record R7 and T14).
T11's main_clk figures are about 21 ps (slow) to 25 ps (fast) above T10's:
the register window step delays the top's registers to the slices' (record
T11).

3 Port budgets
==============

3.1 Top ports
-------------

Each budget counts from the mean clock arrival at the top's registers.
The resolved SDC files place it at the register nearest that mean (in T5,
``u_notify.buffer_data[3][67]`` for main_clk and ``u_msg_fifo.storage[0][19]``
for fabric_clk). Table 3.1 gives the part of each cycle that the chip outside
the block may use, as input and output delays. The budgets are the same in
the func, shift and bist modes, and hold in shift mode against the 10 ns
clocks. ``irqd_budgets.csv`` lists them by port and mode.

============================================= ========== ============== ==============
Ports                                         Clock      Input delay    Output delay
                                                         max, min (ps)  max, min (ps)
============================================= ========== ============== ==============
clusterS_* (cluster links, S = 0 to 3)        main_clk   530, 0         530, 0
test_* (test port), chains 0 to 38            main_clk   470, 0         470, 0
test_scan_in[39], test_scan_out[39]           fabric_clk 470, 0         470, 0
msg_* (messages)                              fabric_clk 1,100, 0       1,100, 0
ahb_* (AHB-Lite)                              fabric_clk 800, 0         800, 0
============================================= ========== ============== ==============

The wired lines and both resets have no clock relation. Their wire to the
first register is bounded to 1,176 ps with the clock latency ignored (the
resets to 10,000 ps in shift mode), and they have no hold check.

3.2 Drive and load
------------------

The budgets assume that a BUFx4_ASAP7_75t_R drives every input, clocks and
resets included, and that each output drives 5 fF. A port whose driver is
weaker or whose load is larger must be timed again by the chip.

3.3 Slice ports
---------------

The slice's ports are inside the block. Their budgets are derived in *Port
budgets*, section 3, and listed in ``irqd_slice_budgets.csv``. They count
from the slice's mean register arrival and are needed only for flat
timing of both levels.

4 Resets
========

4.1 Order
---------

main_rst_n and fabric_rst_n are asynchronous and active low. Either may be
asserted alone or with the other, and they may be released in any order. Both
clocks must run while a reset is asserted, because every flop outside the
reset synchronizers and the registers above the slices has a synchronous
reset. The core clusters must be reset whenever main_rst_n is asserted,
because the slices' link credit counters start from zero.

Table 4.1 gives what follows the release of each reset.

============== =================================== ===========================================
Reset released Delay after the pin rises           Event
============== =================================== ===========================================
main_rst_n     2 to 3 main_clk cycles              the top's main domain leaves reset
main_rst_n     about 2,050 main_clk cycles (2.4    the u_config sweep ends, msg_ready rises and
               us)                                 main-domain registers are served
main_rst_n     2 main_clk cycles after the end of  the slices leave reset
               the u_config sweep
main_rst_n     256 main_clk cycles after the       each slice's sweep ends and it returns four
               slices leave reset (about 2,310     credits on clusterS_rx_credit
               in all)
fabric_rst_n   5 fabric_clk cycles                 ahb_hreadyout is released (section 6)
============== =================================== ===========================================

4.2 Minimum length
------------------

Table 4.2 gives the minimum length of each reset and the clock edges that the
deepest part of the block needs. The margin covers the toggle handshake of a
register access in flight.

============== ======================================== ===================================
Reset          Asserted for at least                    Deepest need
============== ======================================== ===================================
main_rst_n     20 ns with both clocks running (17       2 main_clk edges (the slices) and
               main_clk and 10 fabric_clk cycles)       1 fabric_clk edge
fabric_rst_n   20 ns with both clocks running           1 fabric_clk edge and 1 main_clk
                                                        edge
============== ======================================== ===================================

5 Cluster link start-up
=======================

Each cluster link carries one 64-bit flit per valid cycle in each direction,
with one credit per freed buffer entry (*Ports and registers* 7). After main
reset it starts in this order:

1. main_rst_n is released. The slice leaves reset two main_clk cycles after
   the top's u_config sweep ends, about 2,050 cycles later, and every credit
   counter on both sides is zero.
2. The slice sweeps its SRAMs in 256 cycles and then returns four credits on
   clusterS_rx_credit, one for each entry of its receive buffer.
3. The cluster returns one credit for each entry of its own receive buffer, up
   to 15, on clusterS_tx_credit. It must not return them before the slice's
   first credit has arrived, because a credit sent while the slice is still in
   reset is lost.
4. The slice sends ACTIVATE only while it holds a credit, and the cluster sends
   ACKNOWLEDGE, END, PRIVATE_SET and PRIVATE_CLEAR only while it holds one.

Shared interrupts are delivered only after the u_config sweep (2,048 cycles)
has ended and software has programmed the tables. A BIST run leaves the link
credits as they are. Flits that the cluster sends during a run are dropped
and their credits returned.

6 AHB-Lite after fabric reset
=============================

While fabric_rst_n is low, ahb_hreadyout is high. From the cycle in which
fabric_rst_n rises, ahb_hreadyout is held low for five fabric_clk cycles while
the synchronized main-domain state settles, and the slave takes no address
phase. An access offered in that window is served only if it waits in its
address phase, which needs ahb_hready to follow ahb_hreadyout. Table 6.1
gives the cases.

============================================== ======================== ==========================================
Interconnect                                   ahb_hready in the window First access after release
============================================== ======================== ==========================================
irqd the only slave, ahb_hready driven by      low                      waits in its address phase, then served
ahb_hreadyout
irqd the last input of the HREADY multiplexer, low                      waits in its address phase, then served
selected while no other slave holds a data
phase
any other multiplexer                          another slave's          not seen by irqd, so the interconnect
                                               HREADYOUT                must not address irqd for five
                                                                        fabric_clk cycles after fabric_rst_n rises
============================================== ======================== ==========================================

7 Floorplan
===========

7.1 Outline and keep-out
------------------------

The block measures 734.940 x 333.990 um. The four slices sit in a row along
the south edge and the top's logic and SRAMs in a band above them
(*Specification*, section 12). A 25 x 25 um keep-out at the north-east corner
(x 709.940 to 734.940 um, y 308.990 to 333.990 um) is left for the cluster's
process and thermal monitor. Table 7.1 gives what lies in it.

==================================== ===================================================================
Layers                               In the keep-out
==================================== ===================================================================
cells, Vt implants, M1 to M6         none in T5's GDS, and left open in irqd.lef for the chip's monitor
M7                                   straps of the top's grid, and a signal layer of the top
M8, M9                               the top's supply mesh with its vias, and no bump site
==================================== ===================================================================

irqd.lef obstructs M7 to M9 over the keep-out and all layers over the rest of
the outline. Wires to the monitor must therefore enter on M1 to M6 across the
north or the east edge of the keep-out.

7.2 Pins
--------

Table 7.2 gives the pin edges (T5). Pins on the north and south edges are
0.024 x 0.192 um on M5, and those on the west edge 0.192 x 0.024 um on M4.

====== ============================================== ===== ===================== ======
Edge   Ports, west to east or south to north          Pins  Range (um)            Layer
====== ============================================== ===== ===================== ======
north  ahb_*                                          92    x 61.92 to 280.97     M5
north  fabric_clk, fabric_rst_n                       2     x 283.16, 285.18      M5
north  msg_*                                          66    x 286.75 to 362.62    M5
north  main_rst_n, main_clk                           2     x 365.20, 369.18      M5
north  wired_irq[255:0]                               256   x 398.11 to 707.35    M5
south  cluster0_*                                     132   x 21.50 to 189.34     M5
south  cluster1_*                                     132   x 202.51 to 370.34    M5
south  cluster2_*                                     132   x 383.52 to 551.35    M5
south  cluster3_*                                     132   x 564.53 to 732.36    M5
west   test port                                      101   y 96.05 to 330.31     M4
east   none                                           0     ..                    ..
====== ============================================== ===== ===================== ======

Each cluster port stands directly under the slice pin of the same name, on
the same M5 track.

8 Power
=======

8.1 Grid
--------

The block has one supply pair, VDD and VSS. Table 8.1 gives the top's grid.
VDD and VSS straps alternate at half the pitch. The slices have their own
grid up to M6, with supply pins on M6 that the top's M7 straps join.

======= =============== ============ ======================================
Layer   Width (um)      Pitch (um)   Use
======= =============== ============ ======================================
M1, M2  0.018           0.54         rails on the rows
M5      0.12            5.4          straps over the band and the SRAMs
M6      0.288           5.4          straps over the band
M7      0.544           10.8         straps, also over the slices
M8      1.6             10.8         mesh
M9      1.6             10.8         vertical mesh under the bumps
======= =============== ============ ======================================

8.2 Bump sites
--------------

The grid is fed from bumps on M9 and expects one at each site of Table 8.2.
Each bump is a 16 um pad centred on a strap of the other net, so that it
covers the two M9 straps of its own net beside it. The VDD and VSS sites form
a checkerboard, and none touches the keep-out. The pins of irqd.lef are the
parts of those straps under each pad (16 um long).

====== ====== ======================== ================= =========
Net    Sites  First site centre (um)   Pitch (um)        Pad (um)
====== ====== ======================== ================= =========
VDD    78     24.84, 27.0              54 in x and y     16 x 16
VSS    65     51.84, 54.0              54 in x and y     16 x 16
====== ====== ======================== ================= =========

The top's static drop is budgeted at 2.0% from the bumps and the slice's at
0.5% from the slice's pins. Sign-off feeds each pad over the whole length of
the two straps under it, and puts each slice's current at the middle of
each of its M6 supply pins. With these sites, S2 reads 1.54% on VDD and
1.64% on VSS, each at a slice, at the middle of its supply pins (u_slice3 on VDD, u_slice1 on VSS), and S1 reads 0.27% inside the slice. With each
slice's current spread along its pins, as the slice draws it, the project's
check (``make top-slice-drop``) reads 0.76% on VDD and 0.67% on VSS
under the slices. The chip's own analysis should model each slice's current
as spread over its area.

8.3 Power
---------

Table 8.3 gives the power of each level in the workload run at the typical
corner (sign-off runs S1 and S2). Each SRAM counts with the estimate of the
*Specification*, table 13.2, alone, since the kit's Liberty holds only a
placeholder. The top's figure holds its four slices.

====== =========== ========== =========== ========== ==========
Level  SRAMs (mW)  Cells (mW) Slices (mW) Total (mW) Run
====== =========== ========== =========== ========== ==========
slice  8.01        10.97      ..          18.98      S1 on R7
top    5.02        8.56       75.94       89.52      S2 on T14
====== =========== ========== =========== ========== ==========

The SRAM column holds the switching power of the nets that the SRAMs drive
(0.51 mW in a slice, 0.02 mW at the top), as sign-off books it.

Release 1.0 gave 28.68 mW for the slice and 135.5 mW for the top, because
its sign-off added the kit Liberty's placeholder power (2.42 mW an SRAM) to
each estimate.

9 BIST
======

9.1 Effect on the block
-----------------------

A BIST run tests all 19 SRAMs at speed and destroys their contents. Every
pending interrupt, activation and delivery queue entry is discarded, and the
tables are swept to their reset values (disabled, invalid, priority 127) when
the run ends. Software must therefore program TRANSLATION, CONFIG and PRIVATE
again after every run. Message sources should be stopped and interrupts masked
at the cores before a run. Messages offered during a run wait in the FIFO and
are then looked up in the invalid translation tables, which reject them.
Wired-line changes during a run, and every line that is high when the sweep
ends, are sent after the sweep against the swept entries and pend at core 0
until software programs them. A run takes about 27 us at 850 MHz, the sweep
that follows it included, and up to seven macros are active at once
(*Specification*, section 11.2).

9.2 From software
-----------------

1. Write 1 to BIST_CONTROL[0].
2. Read STATUS until bist_done is 1 and init_done is 1. STATUS can be read
   throughout, while every main-domain register answers ERROR until the sweep
   after the run has ended.
3. Read BIST_RESULT[0] to BIST_RESULT[18]. Each gives done, fail and the first
   failing address of one macro, indexed as in *Ports and registers* 6.2.
4. Program the tables again.

The results are kept until the next run starts or main_rst_n is asserted.

9.3 From the test port
----------------------

1. Hold test_mode and test_scan_enable low and run main_clk at speed.
2. Raise test_bist_start. A rise during a run is ignored, and one during the
   sweep after reset starts the run when the sweep has ended.
3. Wait for test_bist_done.
4. For each macro index m from 0 to 18, drive test_bist_select with m and read
   test_bist_fail and test_bist_address.

10 Scan
=======

The 40 chains are reached from the west test port. Chains 0 to 31 run through
the slices, 8 each, chains 32 to 38 through the top on main_clk and chain 39
through the top on fabric_clk (*Ports and registers* 2). No chain holds more
than 1,000 flops, so a full load takes at most 10 us at the shift rate of
100 MHz. Shift with test_mode and test_scan_enable high and both clocks at
10 ns.

11 What the slice models leave out
==================================

The top's sign-off times the four slices from irqd_slice_CORNER.lib, and
the top's models, irqd_CORNER.lib, are timed with the same slice models.
Each slice model holds one setup and one hold value for each input and one
clock-to-output table for each output, indexed by output load alone. It
therefore does not follow the slew that reaches an input pin, it takes the
SDC's 5% derates as if the slice were one cell, and it carries no
max_transition. Flat timing of T14 with R7 (run F10) gives the difference
at every slice pin in func mode. Tables 11.1 and 11.2 give it by port group
as flat less model, min / mean / max over the timed pins of the four
slices, in ps. The slew is the worst that flat timing reads at the cell
behind an input pin.

Table 11.1: slice inputs, flat less model

============ ======= ==== ====================== ===================== =========
Slice inputs Corner  Pins Setup slack            Hold slack            Slew (ps)
============ ======= ==== ====================== ===================== =========
update_*     slow    116  -82.1 / -30.7 / -21.1  -22.9 / -16.7 / +34.9 331
             typical 116  -70.3 / -22.7 / -16.4  -14.9 / -10.4 / +31.3 326
             fast    116  -55.3 / -17.1 / -13.0  -10.8 / -7.6 / +17.0  324
notify_*     slow    4    -80.7 / -53.4 / -21.8  -21.7 / +3.4 / +26.2  326
             typical 4    -52.6 / -36.2 / -17.0  -14.2 / +5.3 / +23.2  240
             fast    4    -35.6 / -25.5 / -13.5  -10.3 / +3.8 / +16.8  199
bist_*       slow    28   -106.4 / -77.6 / -54.8 +3.1 / +23.1 / +53.4  528
             typical 28   -83.6 / -57.5 / -36.9  -1.1 / +19.2 / +45.0  478
             fast    28   -66.7 / -45.2 / -29.3  -2.4 / +9.9 / +23.1   452
scan_*       slow    32   -31.5 / -24.0 / -18.5  -21.8 / -17.1 / -9.7  184
             typical 32   -22.2 / -17.7 / -14.6  -14.2 / -11.2 / -6.4  140
             fast    32   -17.6 / -13.8 / -11.6  -10.2 / -8.3 / -5.1   118
cluster_rx_* slow    112  -25.0 / -23.9 / -20.8  -22.9 / -22.2 / -20.8 14
             typical 112  -18.8 / -18.1 / -16.2  -15.0 / -14.6 / -14.0 9
             fast    112  -14.9 / -14.4 / -13.0  -11.1 / -10.8 / -10.1 7
cluster_tx_* slow    4    -22.9 / -22.8 / -22.7  -22.7 / -22.6 / -22.5 12
             typical 4    -17.6 / -17.6 / -17.5  -15.3 / -15.3 / -15.2 8
             fast    4    -14.1 / -14.1 / -14.1  -11.1 / -11.1 / -11.0 6
main_rst_n   slow    4    -78.9 / -71.0 / -63.8  +15.3 / +23.2 / +31.2 324
             typical 4    -55.9 / -49.4 / -42.2  +11.6 / +21.6 / +29.9 289
             fast    4    -38.6 / -34.1 / -28.3  +6.6 / +15.6 / +22.9  271
============ ======= ==== ====================== ===================== =========

Table 11.2: slice outputs, flat less model

============= ======= ==== ==================== ===================== ===================== =====================
Slice outputs Corner  Pins Setup slack          Hold slack            Late arrival          Early arrival
============= ======= ==== ==================== ===================== ===================== =====================
update_*      slow    4    +8.0 / +10.0 / +10.8 -24.0 / -23.8 / -23.5 -11.0 / -10.4 / -9.2  -25.2 / -24.3 / -23.8
              typical 4    +6.6 / +7.5 / +8.4   -17.9 / -17.5 / -17.0 -8.6 / -8.5 / -8.3    -18.0 / -17.8 / -17.5
              fast    4    +5.5 / +6.0 / +6.5   -13.8 / -13.5 / -13.3 -6.9 / -6.8 / -6.5    -13.7 / -13.5 / -13.2
notify_*      slow    140  +8.0 / +9.5 / +11.0  -28.4 / -25.4 / -23.3 -11.3 / -10.8 / -10.5 -26.0 / -25.0 / -23.8
              typical 140  +6.8 / +7.8 / +8.7   -20.2 / -18.6 / -17.5 -8.9 / -8.6 / -8.2    -19.4 / -18.7 / -18.0
              fast    140  +5.5 / +6.5 / +7.0   -15.6 / -14.5 / -13.4 -7.3 / -6.9 / -6.5    -15.4 / -14.6 / -13.8
bist_*        slow    8    +8.8 / +10.3 / +11.0 -26.5 / -24.3 / -23.6 -11.1 / -10.9 / -10.8 -24.4 / -24.3 / -24.1
              typical 8    +7.4 / +8.0 / +8.7   -18.6 / -18.3 / -17.7 -8.8 / -8.7 / -8.5    -18.6 / -18.4 / -18.2
              fast    8    +5.8 / +6.5 / +7.1   -14.8 / -14.4 / -13.6 -7.2 / -7.0 / -6.6    -14.5 / -14.4 / -14.1
scan_*        slow    32   -8.7 / +7.2 / +18.2  -36.6 / -26.4 / -13.0 -17.3 / -10.8 / -4.4  -37.6 / -29.3 / -21.8
              typical 32   -4.3 / +5.9 / +12.4  -26.9 / -19.0 / -9.2  -13.2 / -9.7 / -6.8   -29.5 / -22.3 / -16.8
              fast    32   -0.5 / +5.9 / +11.2  -21.0 / -14.6 / -8.3  -11.7 / -8.6 / -6.8   -24.7 / -17.9 / -13.6
cluster_rx_*  slow    4    +8.9 / +8.9 / +9.0   -28.8 / -28.7 / -28.6 -11.2 / -11.2 / -11.1 -27.0 / -27.0 / -26.9
              typical 4    +7.9 / +8.0 / +8.0   -20.6 / -20.6 / -20.6 -9.0 / -8.9 / -8.9    -20.0 / -20.0 / -19.9
              fast    4    +6.8 / +6.8 / +6.9   -15.5 / -15.5 / -15.4 -7.3 / -7.3 / -7.2    -15.2 / -15.2 / -15.1
cluster_tx_*  slow    104  +8.6 / +8.9 / +9.2   -29.1 / -27.2 / -26.1 -11.4 / -10.9 / -9.0  -29.1 / -25.3 / -24.3
              typical 104  +7.7 / +7.9 / +8.1   -20.7 / -19.4 / -18.6 -8.9 / -8.7 / -7.9    -20.7 / -18.6 / -17.9
              fast    104  +6.6 / +6.7 / +7.1   -15.3 / -14.6 / -14.1 -7.1 / -7.0 / -6.9    -15.2 / -14.4 / -13.9
============= ======= ==== ==================== ===================== ===================== =====================

A negative slack difference, a positive late arrival difference and a
negative early arrival difference each mean that the models are
optimistic. The models are optimistic for setup at every slice input and
for hold at every slice output. Where the edge at an input is sharp, as on
the cluster links, the difference is even across the pins. Where the top's
net reaches the pin slowly (bist_*, main_rst_n, some update_* pins and
notify_credit), setup is up to 106.4 ps worse than the models give, and
hold is mostly better. Out of the slices, setup is better than the models
give at every pin but scan_out[6] (up to 8.7 ps worse at slow). test_mode,
scan_enable, cluster_rx_data[36:0], update_data[15:10] and
cluster_tx_data[38:0] are not timed in func mode. Shift and bist modes were
not measured.

The cluster links run from the top's ports through port buffers straight
to the slice pins (clusterS_rx_* and clusterS_tx_credit in, clusterS_tx_*
and clusterS_rx_credit out), so irqd_CORNER.lib inherits the cluster rows
of the tables. A chip that times irqd from its models must tighten the
cluster ports by the amounts of Table 11.3. Output setup needs no margin,
since the models are pessimistic there by 6.6 ps or more.

Table 11.3: margins on the clusterS_* ports with irqd_CORNER.lib (ps)

=============================================== ====== ======== ======
Check                                           slow   typical  fast
=============================================== ====== ======== ======
input setup (clusterS_rx_*, clusterS_tx_credit) 25.0   18.8     14.9
input hold (clusterS_rx_*, clusterS_tx_credit)  22.9   15.3     11.1
output hold (clusterS_tx_*, clusterS_rx_credit) 29.1   20.7     15.5
=============================================== ====== ======== ======

A chip that times the slices from irqd_slice_CORNER.lib must apply the
worst figure of Tables 11.1 and 11.2 at each slice pin, by group and
corner. A chip that times irqd flat, from the hand-off's netlists and
parasitics, needs no margin. The figures hold for T14's nets at the slice
pins, and the slew part of them moves with any change to those nets.

Since the models carry no max_transition, the top's sign-off does not check
the slew at the slice inputs. Flat timing reads 15 slice inputs above the
kit's 320 ps at slow and 11 at typical and fast: test_mode on all four
slices (up to 1.81 ns, held static in func mode), bist_* inputs (up to
528 ps), and update_data[9], notify_credit and main_rst_n on one slice
each (at most 331 ps). They are open at T14, and a flat check at the chip
level will report them.
