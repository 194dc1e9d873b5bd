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

The slice's views come from R9, whose sign-off is open under the bench's
listed backlog miss, and the top's from T16, whose sign-off is open on its
levels check alone, open while the slice's own run is open (record R9 and
T16). Both sets are therefore drafts. They were written in the build of a
checkout of commit ``0c1b3f9`` (``make handoff HANDOFF_DRAFT=1``). The three SPEF files of a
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
main_clk    irqd        irqd_latency.txt (T16)           739.9    555.7    448.8
main_clk    irqd        sign-off (T16)                   749.6    562.1    453.3
fabric_clk  irqd        irqd_latency.txt (T16)           119.3    85.8     66.6
fabric_clk  irqd        sign-off (T16)                   139.3    97.7     74.4
main_clk    irqd_slice  irqd_slice_latency.txt (R9)      281.2    207.8    163.9
main_clk    irqd_slice  sign-off (R9)                    319.7    228.3    176.3
=========== =========== ================================ ======== ======== ========

All figures are in ps. The sign-off figures are the mean arrival at the
top's own registers in its timing sessions (func mode). Sign-off gives a
clock skew of 151.0 ps at the top (T16) and 47.3 ps in the slice (R9).
The top's main_clk figures include the delay of the register window step,
which brings the top's registers to the slices' (record R9 and T16).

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
each of its M6 supply pins. With these sites, T16's sign-off reads 1.55%
on VDD and 1.66% on VSS, each at a slice, at the middle of its supply pins
(u_slice3 on VDD, u_slice1 on VSS), and R9's reads 0.26% inside the slice.
With each slice's current spread along its pins, as the slice draws it,
the project's check (``make top-slice-drop``) reads 0.76% on VDD and 0.68% on VSS
under the slices. The chip's own analysis should model each slice's current
as spread over its area.

8.3 Power
---------

Table 8.3 gives the power of each level in the workload run at the typical
corner (sign-off of R9 and T16). Each SRAM counts with the estimate of the
*Specification*, table 13.2, alone, since the kit's Liberty holds only a
placeholder. The top's figure holds its four slices.

====== =========== ========== =========== ========== ==========
Level  SRAMs (mW)  Cells (mW) Slices (mW) Total (mW) Run
====== =========== ========== =========== ========== ==========
slice  8.04        11.11      ..          19.15      R9
top    5.02        8.67       76.60       90.29      T16
====== =========== ========== =========== ========== ==========

The SRAM column also holds the switching power of the nets that the SRAMs
drive (0.54 mW in a slice, 0.02 mW at the top), as sign-off books it.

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
   sweep after reset starts the run when the sweep has ended. A pin that is
   high when main_rst_n is released counts as a rise.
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
max_transition. Flat timing of T16 with R9 (run F13) gives the difference
at every slice pin in func mode. Tables 11.1 and 11.2 give it by port group
as flat less model, min / mean / max over the timed pins of the four
slices, in ps. The slew is the worst that flat timing reads at the cell
behind an input pin.

Table 11.1: slice inputs, flat less model

============ ======= ==== ====================== ===================== =========
Slice inputs Corner  Pins Setup slack            Hold slack            Slew (ps)
============ ======= ==== ====================== ===================== =========
update_*     slow    116  -71.8 / -33.1 / -23.1  -23.3 / -14.9 / +20.9 256
             typical 116  -50.3 / -23.6 / -17.0  -15.9 / -9.9 / +19.3  198
             fast    116  -36.3 / -17.4 / -13.1  -11.8 / -7.5 / +14.7  180
notify_*     slow    4    -90.0 / -55.5 / -27.8  -16.3 / +7.8 / +38.9  398
             typical 4    -60.7 / -38.0 / -19.8  -10.9 / +9.2 / +35.3  346
             fast    4    -45.2 / -27.7 / -14.9  -8.1 / +6.7 / +26.0   320
bist_*       slow    28   -109.2 / -81.1 / -56.3 -2.5 / +22.5 / +51.0  509
             typical 28   -88.0 / -61.3 / -41.1  -4.2 / +16.7 / +36.1  463
             fast    28   -67.9 / -47.3 / -29.7  -4.8 / +8.4 / +19.2   438
scan_*       slow    32   -34.5 / -24.9 / -19.7  -21.6 / -16.0 / -6.3  220
             typical 32   -22.9 / -17.7 / -14.8  -14.7 / -11.3 / -4.8  178
             fast    32   -18.0 / -13.5 / -11.3  -10.8 / -8.8 / -4.5   159
cluster_rx_* slow    112  -25.4 / -24.3 / -21.3  -21.9 / -21.2 / -20.1 21
             typical 112  -18.4 / -17.8 / -16.4  -15.2 / -14.6 / -13.8 14
             fast    112  -14.4 / -14.0 / -13.2  -11.4 / -11.1 / -10.6 10
cluster_tx_* slow    4    -23.3 / -23.2 / -23.1  -21.9 / -21.8 / -21.6 12
             typical 4    -17.2 / -17.1 / -17.1  -15.4 / -15.4 / -15.3 8
             fast    4    -13.5 / -13.5 / -13.4  -11.3 / -11.3 / -11.2 6
main_rst_n   slow    4    -22.8 / -21.1 / -19.6  -20.3 / -19.7 / -19.0 23
             typical 4    -16.7 / -15.8 / -15.1  -13.8 / -13.5 / -13.1 14
             fast    4    -13.0 / -12.5 / -12.1  -10.4 / -10.2 / -9.9  10
============ ======= ==== ====================== ===================== =========

Table 11.2: slice outputs, flat less model

============= ======= ==== ===================== ===================== ===================== =====================
Slice outputs Corner  Pins Setup slack           Hold slack            Late arrival          Early arrival
============= ======= ==== ===================== ===================== ===================== =====================
update_*      slow    4    +11.0 / +11.1 / +11.4 -24.4 / -24.3 / -23.9 -11.6 / -11.3 / -11.2 -24.6 / -24.6 / -24.4
              typical 4    +7.4 / +7.7 / +8.0    -17.7 / -17.4 / -16.8 -8.4 / -8.1 / -7.8    -17.9 / -17.6 / -17.3
              fast    4    +5.1 / +5.8 / +6.3    -13.7 / -13.2 / -12.6 -6.5 / -6.3 / -6.0    -13.6 / -13.4 / -13.0
notify_*      slow    140  +5.5 / +10.6 / +11.6  -27.6 / -24.9 / -22.2 -12.1 / -11.3 / -10.0 -26.5 / -25.2 / -23.1
              typical 140  +3.7 / +7.3 / +8.3    -19.5 / -17.6 / -15.3 -8.8 / -8.0 / -6.2    -19.0 / -18.0 / -16.1
              fast    140  +2.5 / +5.6 / +6.5    -14.8 / -13.4 / -11.8 -6.9 / -6.1 / -4.1    -14.8 / -13.7 / -11.8
bist_*        slow    8    +9.3 / +10.8 / +11.6  -25.7 / -24.5 / -23.8 -11.8 / -11.5 / -11.3 -24.8 / -24.6 / -24.4
              typical 8    +7.0 / +7.6 / +8.1    -18.0 / -17.4 / -16.7 -8.5 / -8.3 / -8.0    -18.0 / -17.7 / -17.3
              fast    8    +5.4 / +6.0 / +6.3    -14.0 / -13.4 / -12.3 -6.7 / -6.4 / -6.1    -13.9 / -13.5 / -13.0
scan_*        slow    32   -6.7 / +7.0 / +11.1   -34.5 / -25.7 / -12.0 -14.0 / -10.6 / -4.5  -34.6 / -28.3 / -23.2
              typical 32   -4.0 / +4.8 / +8.4    -24.4 / -17.6 / -7.9  -11.0 / -8.7 / -5.9   -26.3 / -20.8 / -17.5
              fast    32   -1.9 / +4.6 / +9.6    -18.7 / -13.4 / -7.3  -9.8 / -7.6 / -6.5    -21.3 / -16.6 / -13.3
cluster_rx_*  slow    4    +10.5 / +10.6 / +10.8 -25.8 / -25.6 / -25.6 -10.6 / -10.5 / -10.4 -26.7 / -26.6 / -26.5
              typical 4    +7.8 / +7.8 / +7.9    -18.6 / -18.6 / -18.5 -8.3 / -8.2 / -8.2    -19.0 / -19.0 / -18.9
              fast    4    +5.8 / +5.8 / +5.9    -14.7 / -14.6 / -14.6 -6.6 / -6.5 / -6.5    -14.8 / -14.7 / -14.7
cluster_tx_*  slow    104  +8.9 / +9.5 / +10.1   -29.3 / -28.3 / -27.4 -12.1 / -11.4 / -9.5  -29.3 / -26.1 / -25.1
              typical 104  +7.3 / +7.6 / +8.0    -20.0 / -19.5 / -19.1 -8.8 / -8.4 / -7.7    -20.0 / -18.6 / -18.2
              fast    104  +6.0 / +6.3 / +6.7    -15.0 / -14.6 / -14.2 -6.8 / -6.6 / -6.4    -14.8 / -14.3 / -13.9
============= ======= ==== ===================== ===================== ===================== =====================

A negative slack difference, a positive late arrival difference and a
negative early arrival difference each mean that the models are
optimistic. The models are optimistic for setup at every slice input and
for hold at every slice output. Where the edge at an input is sharp, as on
the cluster links, the difference is even across the pins. Where the top's
net reaches the pin slowly (bist_*, notify_credit and some update_* pins),
setup is up to 109.2 ps worse than the models give, and hold is mostly
better. Out of the slices, setup is better than the models give at every
pin but scan_out[6] (up to 6.7 ps worse at slow). test_mode,
scan_enable, cluster_rx_data[36:0], update_data[15:10] and
cluster_tx_data[38:0] are not timed in func mode. Shift and bist modes were
not measured.

The cluster links run from the top's ports through port buffers straight
to the slice pins (clusterS_rx_* and clusterS_tx_credit in, clusterS_tx_*
and clusterS_rx_credit out), so irqd_CORNER.lib inherits the cluster rows
of the tables. A chip that times irqd from its models must tighten the
cluster ports by the amounts of Table 11.3. Output setup needs no margin,
since the models are pessimistic there by 5.8 ps or more.

Table 11.3: margins on the clusterS_* ports with irqd_CORNER.lib (ps)

=============================================== ====== ======== ======
Check                                           slow   typical  fast
=============================================== ====== ======== ======
input setup (clusterS_rx_*, clusterS_tx_credit) 25.4   18.4     14.4
input hold (clusterS_rx_*, clusterS_tx_credit)  21.9   15.4     11.4
output hold (clusterS_tx_*, clusterS_rx_credit) 29.3   20.0     15.0
=============================================== ====== ======== ======

A chip that times the slices from irqd_slice_CORNER.lib must apply the
worst figure of Tables 11.1 and 11.2 at each slice pin, by group and
corner. A chip that times irqd flat, from the hand-off's netlists and
parasitics, needs no margin. The figures hold for T16's nets at the slice
pins, and the slew part of them moves with any change to those nets.

Since the models carry no max_transition, the top's sign-off does not check
the slew at the slice inputs. Flat timing reads 15 slice inputs above the
kit's 320 ps at slow, 12 at typical and 10 at fast: test_mode on all four
slices (up to 2.28 ns, held static in func mode), bist_* inputs (up to
509 ps) and notify_credit on u_slice3 (398 ps at slow). They are open at
T16, and a flat check at the chip level will report them.
