.. ============================================================================
.. specification.rst : design specification of irqd and irqd_slice
.. ============================================================================

==============================
otterburn-irqd: specification
==============================

1 Design
========

``irqd`` is the interrupt distributor for one half of a 128-core server
processor, which carries two of them. It synchronizes 256 wired interrupt
lines, accepts message-signaled interrupts from the fabric, looks every
interrupt up in a 2,048-entry configuration table and sends pending-state
updates to four redistributor slices. Each slice serves 16 cores. It keeps the
pending state of the 2,048 shared and 32 private interrupts of each of its
cores, selects each core's best interrupt against the core's running priority,
and delivers it over a credit link to the core cluster below it.

The design has two levels and is signed off in ASAP7 at SS, 0.63 V, 100 C. The
top level ``irqd`` holds ingress, lookup, the AHB-Lite registers and the BIST
controller, and instantiates four copies of the hardened slice ``irqd_slice``
(``u_slice0`` to ``u_slice3``). What is seen at the ports and registers is
specified in *Ports and registers*. This document gives the design behind
them.

Table 1.1 gives the two levels.

====== =========== ======= ============= =========== ================= ==============
Level  Module      SRAMs   Signal layers Cell limit  Cells, estimate   Cells, planned
====== =========== ======= ============= =========== ================= ==============
top    irqd        3       M1 to M7      30,000      15,000 of its own 25,800
slice  irqd_slice  4 each  M1 to M6      50,000      25,000 each       40,300 each
====== =========== ======= ============= =========== ================= ==============

M8 and M9 carry power only. The block holds 19 SRAMs and, at the planned
sizes, about 187,000 cells.

1.1 Planned size
----------------

The estimates come from the plan. The planned size
replaces them with the size measured on the frozen RTL, which is the larger of
the synthesized and the placed count rounded up to the next hundred. Table
1.2 gives both counts.

====== ======================== ====================== ==================
Level  Estimate                 Synthesized            Placed
====== ======================== ====================== ==================
top    15,000                   25,194 (T5 netlist)    25,757 (T5)
slice  25,000                   40,291 (R4 netlist)    39,171 (R4)
====== ======================== ====================== ==================

The slice is 61% above its estimate and the top 72% above its own, and both
stay within their limits. The RTL after release 1.1 (the delivery queue
compares, the register above each slice) gives 42,052 synthesized and
41,012 placed cells in the slice (R9's sign-off, 4% above its planned
size) and 30,085 placed cells of the top's own (T16's final report). The per-core delivery queue depth
``DELIVERY_DEPTH`` (planned 4, accepted 2 to 8) was meant to bring the slice
to its estimate. It is set to 2, the smallest accepted value. Each step of
depth adds 336 flops to a slice, and synthesis of the RTL before the freeze
gave 40,819 cells at depth 2, 41,960 at 3 and 45,219 at 4, so no accepted
depth reaches the estimate. The workload figures are the same at all three
depths.

Tables 1.3 and 1.4 give the cells of each unit. They come from a synthesis of
the frozen RTL with the hierarchy kept (``make handoff-units``). It runs the
flow's synthesis of each level (the slang front end, the SS Liberty, flops
on the primary Vt, the ABC speed script at the level's clock period and the
same cells left out) with ``-flatten`` removed. Each library cell inside a
unit counts as one cell, the copies of a unit are added, and SRAMs and slices
are not counted. No logic is shared or removed across module boundaries, so
the totals come out above the flat netlists, 47,390 for the slice (18% more)
and 26,569 for the top (5% more). The tables show how the cells divide among
the units, and the level's size remains the flat count of Table 1.2.

Table 1.3 gives the slice. The 16 copies of the per-core logic and the loop
hold half of it.

======================== ======================== ======= ======== =======
Unit                     Instance                 Copies  Cells    Share
======================== ======================== ======= ======== =======
irqd_slice_core          g_core[0 to 15].u_core   16      14,352   30.3%
irqd_slice_loop          u_loop                   1       10,383   21.9%
irqd_slice_quarter       u_quarter                1       6,942    14.6%
irqd_slice_private       u_private_engine         1       6,207    13.1%
irqd_slice_issue         u_issue                  1       1,630    3.4%
irqd_slice_update_queue  u_update_queue           1       1,492    3.1%
irqd_slice_notify        u_notify                 1       1,443    3.0%
irqd_slice_receive       u_receive                1       1,013    2.1%
irqd_slice_transmit      u_transmit               1       978      2.1%
irqd_sram_mirror         u_mirror, collar         1       609      1.3%
irqd_sram_summary        u_summary, collar        1       609      1.3%
irqd_sram_pending        u_pending, collar        1       312      0.7%
irqd_slice_bist          u_bist                   1       204      0.4%
irqd_sram_private        u_private, collar        1       169      0.4%
irqd_slice_sweep         u_sweep                  1       64       0.1%
irqd_slice               own cells                1       983      2.1%
all                      ..                       ..      47,390   100%
======================== ======================== ======= ======== =======

Table 1.4 gives the top's own logic. The synchronizers and change detect of
the 256 wired lines hold a third of it.

======================== ============================ ======= ======== =======
Unit                     Instance                     Copies  Cells    Share
======================== ============================ ======= ======== =======
irqd_line_sync           u_line_sync                  1       8,957    33.7%
irqd_notify              u_notify                     1       4,797    18.1%
irqd_bist                u_bist                       1       2,180    8.2%
irqd_async_fifo          u_msg_fifo                   1       1,703    6.4%
irqd_lookup              u_lookup                     1       1,495    5.6%
irqd_fanout              u_fanout                     1       1,491    5.6%
irqd_translate           u_translate                  1       962      3.6%
irqd_register_engine     u_register_engine            1       943      3.5%
irqd_handshake           u_register_handshake         1       935      3.5%
irqd_fanout_capture      u_fanout_capture0 to 3       4       736      2.8%
irqd_msg_skid            u_msg_skid                   1       443      1.7%
irqd_ahb_slave           u_ahb_slave                  1       401      1.5%
irqd_sram_msi_table      u_msi_table0 and 1, collars  2       266      1.0%
irqd_table_arbiter       u_table_arbiter              1       257      1.0%
irqd_sram_config         u_config, collar             1       160      0.6%
irqd_retarget            u_retarget                   1       153      0.6%
irqd_init_sweep          u_init_sweep                 1       86       0.3%
irqd_sync                state synchronizers          2       43       0.2%
irqd_reset_sync          reset synchronizers          4       28       0.1%
irqd                     own cells                    1       533      2.0%
all                      ..                           ..      26,569   100%
======================== ============================ ======= ======== =======

2 Clocks and modes
==================

2.1 Clocks
----------

Table 2.1 lists the clocks. SDC clock names equal the port names in every
mode. Setup uncertainty is 3% of the period and hold uncertainty 10 ps.

=========== =================== ========================================== ===========================
Clock       Period              Domain                                     Uncertainty, setup and hold
=========== =================== ========================================== ===========================
main_clk    1.176 ns (850 MHz)  slices, translation, lookup, update and    35.3 ps, 10 ps
                                notify paths, register engine main side,
                                BIST
fabric_clk  2.000 ns (500 MHz)  AHB-Lite slave, message skid buffer, FIFO  60 ps, 10 ps
                                write side, register handshake fabric side
both, shift 10.0 ns (100 MHz)   scan shift                                 300 ps, 10 ps
=========== =================== ========================================== ===========================

main_clk and fabric_clk are asynchronous to each other, and the wired lines
are asynchronous to both. Only three kinds of crossing are used:

* messages cross in an 8-entry asynchronous FIFO with Gray-coded pointers,
* register accesses cross in a toggle request and acknowledge handshake whose
  address and data are held stable while the toggle crosses,
* wired lines, resets and single status bits cross in two-stage synchronizers.

Every crossing and asynchronous input keeps a bound of one main_clk period
(``set_max_delay 1.176 -ignore_clock_latency`` with ``set_false_path -hold``).
The bits of a Gray pointer then arrive within one period of each other, and
held data settles before its toggle has passed the synchronizer.

main_clk enters at the middle of the north edge. The top's clock tree feeds
the top's own registers and the clock pin of each slice on its north edge.
Each slice has its own tree, built when the slice is hardened. The top
balances the registers that face a slice port (the capture register above the
slice, the notify collector's input register and the BIST port registers)
against the slice's pin arrival plus its internal latency. The mean arrival
of main_clk at the top's registers and at each slice's registers, in flat
timing of both levels, agree within 10 ps at the slow, typical and fast
corners. The share of
clock latency given to each level, and the port budgets that follow from it,
are derived in *Port budgets*. fabric_clk serves only the west part of the
band next to the message and AHB-Lite pins.

Clock gates are the kit's ICG behind the ``irqd_clock_gate`` wrapper. Their
test enable is tied to test_mode, so every gated clock runs in scan shift and
capture.

2.2 Modes
---------

Table 2.2 lists the modes and the case analysis that holds each one. Each
mode has its own SDC at each level.

====== ================================================================== ======================
Mode   Held by case analysis                                              Clocks
====== ================================================================== ======================
func   test_mode = 0, test_scan_enable = 0                                main_clk, fabric_clk
shift  test_mode = 1, test_scan_enable = 1                                both at 10 ns
bist   test_mode = 0, test_scan_enable = 0                                main_clk, fabric_clk
====== ================================================================== ======================

No mode holds a collar select. Each collar takes its side from a register
that changes while main_clk runs: the BIST controller's mode registers at the
top, and in each slice the collar select register that bist_valid sets. At
the end of a run the top's mode registers fall and the first sweep write, to
address 0, is taken at the next edge. Both sides of every collar, the select
paths included, are therefore timed to the functional targets with no
exception, in func and bist mode alike. The SRAMs' setup and hold checks
carry the 10% derate of a typical-only view at both levels, and the SRAM path
check reports the select's slack for each collar of the top beside its pin
groups.

3 Resets
========

3.1 Structure
-------------

main_rst_n and fabric_rst_n are asynchronous and active low. Each reset pin
feeds one two-stage synchronizer in each clock domain, four in all. The
synchronizer flops clear asynchronously, so a reset takes effect at once, and
they release two edges after the pin rises. In test_mode the reset pin
drives the logic directly.

The slices receive main_rst_n from the top's main-domain synchronizer through
a register above each slice and the slice's own port register. The register
above each slice clears with the synchronizer, so a slice enters reset as
early as the top, and it gives the wire into the slice a cycle of its own on
release. These four registers and the four synchronizer pairs are the only
flops with an asynchronous clear, and they are left out of the scan chains.
Every other flop uses a synchronous reset, because the kit's scan flops have
no asynchronous reset. While a domain
is in reset every clock gate in it is held open, so that gated registers see
the edges that clear them.

3.2 What each reset does alone
------------------------------

*Ports and registers*, section 3, gives what each reset does at the ports.
Inside the block the resets act as follows.

main_rst_n alone clears the top's main-domain logic and every slice: the
translation, lookup, fan-out and notify pipelines, every credit counter and
queue, the running priorities and the delivery queues. Through its
fabric-domain synchronizer it also clears the fabric side of the message FIFO
and of the register handshake. The AHB-Lite slave keeps running and answers
main-domain accesses with ERROR. After release the initialization sweep writes
every SRAM with the values that *Ports and registers* 3.1 gives. The u_config
sweep takes 2,048 cycles (2.4 us). The slices are held in reset until it ends
and then sweep their four macros in parallel in 256 cycles, so the slices'
sweep ends last. The line synchronizers restart with every line recorded low,
so a line that is high when the sweep ends is sent as a rise and looked up in
its swept entry.

fabric_rst_n alone clears the AHB-Lite slave, the message skid buffer and both
sides of the FIFO and of the register handshake. Messages held in the FIFO are
lost. The main-domain logic and the SRAMs keep their state. A register access
that the main side has already started runs to its end there, so a write takes
effect. Its answer is dropped, and the next access waits until it has ended.
This keeps a READ_DATA that a slice returns late from answering a later
access. From the cycle in which fabric_rst_n rises, ahb_hreadyout is held low
for five fabric_clk cycles (two for the reset synchronizer and three for the
synchronized main-domain state to settle), so an access offered in the first
cycle after release waits in its address phase and is then served.

3.3 Minimum length
------------------

Table 3.1 gives, for each part that a reset must clear, the clock edges that it
needs after the reset is asserted at the pin.

============================================ =========== ================================================== =====
Part                                         Clock       Path of the reset                                  Edges
============================================ =========== ================================================== =====
top main-domain logic, FIFO read side, main  main_clk    synchronizer, first edge                           1
side of the handshake
slice logic, slot pipeline, update queue,    main_clk    synchronizer and register above the slice          2
delivery queues                                          (both clear at once), slice port register, first
                                                         edge
fabric-domain logic, skid buffer, FIFO write fabric_clk  synchronizer, first edge                           1
side, fabric side of the handshake
gated registers                              either      clock gate held open by the reset                  0
============================================ =========== ================================================== =====

Pipelines are cleared by the synchronous reset of their valid bits in one
edge. Every SRAM write enable comes from a register that is reset, so no SRAM
is written after the first edge in reset. The FIFO pointers, the handshake
toggles and their synchronizers are cleared in place on both sides, so no
pointer or toggle has to drain across the crossing.

On release each domain leaves reset two to three of its own edges after the
pin rises. Until the other side is released, the domain released first sees
only reset values from it, so neither the FIFO nor the handshake can show a
false entry or toggle. A slice leaves reset two main_clk edges after the
u_config sweep ends, and the top cannot send it anything before then. Its update credit counter for the
slice holds zero until the slice returns four credits at the end of its own
sweep, and the top returns the slice's four notify credits only in the cycle
after that first update credit. The cluster link starts the same way
(*Integration notes*, section 5).

The deepest part needs 2 main_clk edges (2.4 ns) and 1 fabric_clk edge
(2.0 ns). The minimum length of 20 ns in *Ports and registers* 3.2 gives 17
main_clk and 10 fabric_clk edges with both clocks running, more than eight
times the need in each domain. The reset tests of both benches run at exactly
that length.

No port accepts a transfer while the logic behind it is in reset. Every ready
and credit output resets to its inactive value and is raised only by logic
that has left reset, and msg_ready also waits for the end of the sweep.

4 Memories
==========

4.1 Macros
----------

All 19 SRAMs are the kit's single-port macros. Each has one read-write port
and writes whole words, with no bit mask. Read data appears 218 ps after the
clock edge and is valid for one cycle only. Setup and hold are 50 ps. Every
signal pin lies on the west edge on M4, so a macro is placed R0 (pins west) or
MY (pins east) with that edge facing its logic. None is turned by 90 degrees,
because its fins must run with those of the cells. The macros have a typical
Liberty view only. Paths through them carry a 10% derate, and every figure
that rests on them is an estimate.

Table 4.1 lists the instances. A block is 128 IDs (``id[10:7]``) and a quarter
is 512 IDs (``id[10:9]``).

====== ============= ================= ============= ========== ==================== =========================================
Level  Instance      Macro             Size (um)     Words      Address              Word
====== ============= ================= ============= ========== ==================== =========================================
top    u_msi_table0, fakeram7_256x32   8.36 x 42.0   256 x 32   device_id[2:0],      valid, interrupt ID (11 bits), device tag
       u_msi_table1                                             event_id[4:0]        (20 bits)
top    u_config      fakeram7_2048x39  20.33 x 166.6 2048 x 39  shared ID            32 configuration bits (CONFIG [16:0], the
                                                                                     rest zero) and 7 SECDED check bits
slice  u_pending     fakeram_256x128   16.72 x 84.0  256 x 128  core, block          pending bits of one block (four groups)
                                                                                     of one core
slice  u_mirror      fakeram7_64x256   33.25 x 46.8  64 x 256   group                32 entries of 8 bits: group bit,
                                                                                     effective priority
slice  u_summary     fakeram7_64x256   33.25 x 46.8  64 x 256   core, quarter        16 entries of 16 bits: valid, group bit,
                                                                                     priority, index in the group
slice  u_private     fakeram7_128x64   16.72 x 21.6  128 x 64   core, private        4 private entries of 16 bits, as in
                                                                ID[4:2]              *Ports and registers* 9.3
====== ============= ================= ============= ========== ==================== =========================================

The top holds 3 macros and each slice 4, 19 in all.

4.2 Collars
-----------

Every macro sits behind a wrapper that holds its test collar: a multiplexer on
address, write data, write enable and chip enable, and a comparator on read
data. The three top macros are driven by the BIST controller directly. The
slice macros are driven by a sequencer in the slice, which steps the address
of the selected macro and compares its read data locally. In func mode the
collar multiplexers sit inside the slice's single-cycle loop paths (section
6.3), which must meet timing with them and with no exception.

4.3 Simulation models
---------------------

The kit has no simulation model for fakeram7_64x256 and fakeram7_128x64. Its
models of the other three macros OR the write data into the stored word, so a
CLEAR that writes a zero over a one leaves the one, and March C- fails. The
project therefore writes its own models of all five macros with the kit's pin
names and whole-word writes. A model drives its read data unknown in every
cycle without a read, so that logic which uses stale read data fails in
simulation. The same models serve RTL and netlist simulation and are named in
the sign-off configuration of each level.

5 Interrupts and ordering
=========================

Shared IDs run from 0 to 2047. Wired line k is shared ID k, and a
message-signaled interrupt reaches any shared ID through the translation
table. Private IDs run from 0 to 31 for each core. A group is 32 consecutive
shared IDs (``id[10:5]``), so a block holds four groups and a quarter 16. The
half has 64 cores. ``core[5:4]`` selects the slice and ``core[3:0]`` the core
within it.

Priority has 7 bits and 0 is the highest. The order between two interrupts and
the condition for delivery are given in *Ports and registers*, sections 1 and
8.1. The effective priority of an interrupt is its priority while it is
enabled and 127 while it is disabled. The mirrors hold effective priorities,
and no running priority is above 127, so a disabled interrupt can be pending
but is never delivered.

These rules keep the order inside the block:

* The top sends the updates for one shared ID in the order of their lookups,
  and each slice applies its updates in port order.
* Every read-modify-write of u_config holds the table port for two
  consecutive cycles, so an active-state write-back and a register write to
  one entry cannot undo each other.
* A slice changes a core's shared state only at its issue stage, and every
  operation reads u_pending and u_mirror after the previous operation has
  written them.
* Activation is final. A CLEAR of an interrupt that has been activated and not
  yet acknowledged leaves the activation standing.

The outcome wherever requests meet on one address or resource is given in
*Ports and registers* 8.3, and the settling windows that a check must allow in
8.2.

6 Slice
=======

6.1 State
---------

Besides its four SRAMs, a slice holds these registers for each core: four
quarter bests (the best summary entry of each quarter), a private best, the
running priority, and a delivery queue of ``DELIVERY_DEPTH`` activations that
the core has not acknowledged. The issue stage also keeps the core, ID and
group of every operation in flight. The ports are listed in *Ports and
registers* 9, and every port is registered inside the slice.

6.2 Operations
--------------

The update port accepts one update a cycle into a four-entry input queue. A
merge stage looks at the two oldest entries, and an issue stage starts one
operation every two cycles. Table 6.1 lists the operations on shared
interrupts. Each takes one two-cycle slot, except a SET that is delivered
directly (section 6.4).

========= ========================== =============== ==================== ======================================
Operation Source                     u_pending       u_mirror             u_summary entry
========= ========================== =============== ==================== ======================================
SET       top, with priority and     bit set         none                 better of the old entry and the new
          group bit                                                       interrupt
CLEAR     top                        bit cleared     read                 recomputed by the tree
PRIORITY  top, to all four slices    read, with      entry written        recomputed by the tree where recompute
                                     recompute                            is set, else none
TAKE      activation of a core's     bit cleared     read                 recomputed by the tree
          winner
READ      top, for a register read   read            none                 none
========= ========================== =============== ==================== ======================================

A PRIORITY without recompute writes only the mirror entry. PRIVATE_WRITE and
PRIVATE_READ use u_private and take no slot. An acknowledge frees its delivery
queue entry, sets the running priority from the flit and sends ACTIVATED to
the top. An END sets the running priority and sends ENDED. Neither touches an
SRAM. When TAKEs and updates both wait, the issue stage alternates between
them.

6.3 Slot pipeline
-----------------

Table 6.2 gives the cycles of one operation, counted from its issue. The next
operation issues two cycles later, so every SRAM read sees the previous
operation's write and the slot needs no bypass.

====== ================== ============================ ========================== ================================================
Cycle  u_pending          u_mirror                     u_summary                  Logic
====== ================== ============================ ========================== ================================================
0      read               read                         ..                         issue
1      data, merged word  data, PRIORITY entry written read                       merge, tree levels 1 to 3
       written
2      ..                 ..                           data, entry replaced, word tree levels 4 and 5
                                                       written
3      ..                 ..                           ..                         quarter tree (16-way) into the quarter best
4      ..                 ..                           ..                         winner of four quarter bests and the private
                                                                                  best, against the running priority and the
                                                                                  delivery queue
5      ..                 ..                           ..                         transmit arbitration over 16 cores
6      ..                 ..                           ..                         ACTIVATE on cluster_tx
====== ================== ============================ ========================== ================================================

The set-pending to reselect loop runs through cycles 1 and 2. Three paths go
in one cycle from SRAM output to SRAM input through collar multiplexers: the
pending merge, the mirror entry write and the summary entry replace. Their
logic sits against the pin edges of the macros. The tree is split three
levels in cycle 1 and two in cycle 2. Before placement the two cycles are
estimated at about 1,160 ps and 1,010 ps at RVT, against 1,141 ps (the period
less setup uncertainty). Cycle 1 is therefore still about 20 ps short, and LVT
cells are used on the loop where placed timing needs them.

6.4 Direct delivery
-------------------

A SET is delivered at issue, with no slot, when its interrupt beats the core's
winner, the running priority, every operation in flight for that core and
every entry in its delivery queue, the queue has room and no entry of the
queue holds its ID. It enters the delivery queue at issue and its pending bit
is never set. The ACTIVATE needs a transmit credit like any other.

6.5 TAKE and masking
--------------------

Any other activation of a shared interrupt is a TAKE. The winner of cycle 4
enters the delivery queue and its ACTIVATE goes to transmit arbitration at the
TAKE's issue. The TAKE clears the pending bit and recomputes the group before
the next operation of that core reads it, so the group's next best becomes
visible once the TAKE has written the summary back.

Every winner of cycle 4 is used, because it includes every earlier write. Two
kinds of ID are masked from it:

* an ID named by a younger CLEAR, PRIORITY or TAKE still in flight for that
  core,
* an ID in the core's delivery queue whose TAKE has not yet written back.

A SET of an ID after its TAKE pends it again in the usual way. While the
core's delivery queue holds that ID, the winner register is compared with the
queue entries on ID and private bit, and a winner that matches is not
requested in transmit arbitration. The core's other pending interrupts wait
behind it, as behind any winner, and the ID is delivered once more after the
core's ACKNOWLEDGE frees its entry.

6.6 Merge and the follow-on slot
--------------------------------

When the two oldest entries of the input queue hit one pending word (one core,
one block), the merge stage combines them in one cycle into one operation with
one pending write, applied in port order. Both groups of a pair lie in one
summary word, so one slot serves the pair unless both updates need the tree
(CLEAR, or PRIORITY with recompute) and they lie in different groups. The
second group is then recomputed in a follow-on slot that works from the merged
word held in a register.

The follow-on slot issues directly after its first slot, with no TAKE or other
operation between them. A TAKE between the two would be undone by the held
word. With IDs 1, 33 and 34 pending at one core and 34 the winner, a merged
pair in groups 0 and 1 holds the word with 34 set. A TAKE of 34 in between
would clear the bit, and the follow-on slot would put 34 back in the summary
from the held word, so 34 would be delivered twice.

6.7 Private interrupts
----------------------

A private event is a read-modify-write of one u_private word. The events are
PRIVATE_SET and PRIVATE_CLEAR from the cluster, a private TAKE, acknowledge or
END, and a PRIVATE_WRITE from the top. A PRIVATE_SET updates the core's private
best by comparison, as a SET does for a summary entry. A private clear, TAKE or
configuration write rebuilds the best by reading the core's eight words, and
the old best is masked until the rebuild ends. Shared acknowledges and ENDs do
not touch u_private, which has its own port, so private work takes no shared
slot.

The private engine takes a pending private TAKE before any other event, and
then takes the cluster's events and the top's updates in turn. A
PRIVATE_WRITE or PRIVATE_READ therefore waits while private TAKEs keep
coming, and the updates behind it wait in the input queue. The wait is
bounded, because every private TAKE holds a delivery queue entry, and then
an acknowledge in the receive buffer or its hold register, until the engine
has finished that acknowledge. At most 16 x DELIVERY_DEPTH + 6 TAKEs (38 at
depth 2) and two other events pass a waiting update, each in at most 12
cycles (a rebuild of eight words plus four), so the update is taken within
480 cycles of its uncontended latency while the top returns notify credits.
The slice bench measures 255 cycles from the update port to READ_DATA,
against 7 without contention (FIGURE private_update_wait_cycles).

7 Top
=====

7.1 Units
---------

Table 7.1 gives the top's units in data-flow order.

================== ============= ==========================================================================================
Unit               Clock         Function
================== ============= ==========================================================================================
line sync          main_clk      256 two-stage synchronizers and change detect. A round-robin scan sends SET and CLEAR
                                 events by trigger (*Ports and registers* 5), and sends SET again when ENDED arrives for a
                                 level line that is still high. A pulse shorter than the scan keeps both edges, and the one
                                 against the present level is sent first.
message ingress    fabric_clk,   fabric-side 2-entry skid buffer and the 8-entry asynchronous FIFO. msg_ready falls when
                   main_clk      both are full.
translation        main_clk      index {device_id[3:0], event_id[4:0]}, bank by device_id[3], tag and range check. Misses
                                 are rejected and counted in REJECT_COUNT.
lookup             main_clk      one u_config read, SECDED correction, enable, priority and target decode into an update. A
                                 word with an uncorrectable error sends no update.
update fan-out     main_clk      one bus along the band's south strip, a capture register above each slice and an update
                                 credit counter for each slice
notify collector   main_clk      round robin over the four slices. Writes the active bit to u_config, cancels an ACTIVATED
                                 and ENDED pair of one ID that are both still queued, passes CLEARED to the retarget logic
                                 and READ_DATA to the register engine.
register engine    fabric_clk,   AHB-Lite slave, handshake into main_clk, and access to u_config, the translation tables
                   main_clk      and the slices
table arbiter      main_clk      one access a cycle to u_config and to each translation bank. A write-back or register
                                 access that finds lookups running lets two of them pass, so that an ACTIVATED and ENDED
                                 pair can still cancel. From then until none waits, write-backs and register accesses go
                                 first, and a waiting lookup takes the port after two of them in a row. Every
                                 read-modify-write holds the port for two consecutive cycles.
BIST controller    main_clk      March C- at speed on all 19 macros, with the result of each macro on AHB-Lite and the test
                                 port (section 11.2)
================== ============= ==========================================================================================

7.2 Retarget and priority changes
---------------------------------

A CONFIG write that changes the target core sends CLEAR with report to the old
core. The slice answers with CLEARED and the old pending bit, and the top sends
SET to the new core only if the bit was set. A write that changes the effective
priority or the group bit sends PRIORITY to all four slices, with recompute set
only at the slice that holds the target core. Every mirror then holds the
effective priority of every shared ID, and a later retarget into another slice
finds its mirror current. A CONFIG write that retargets ends on AHB-Lite only
after CLEARED has returned and, where the bit was set, the SET has been issued.
That SET is a fresh lookup and carries the entry as it stands then.

A u_config word with an uncorrectable error sends no update on lookup, and its
active-state write-back is skipped. A CONFIG read of it ends with ERROR. A
CONFIG write over it writes a fresh word from the written fields with active
at 0, sends PRIORITY to all four slices and sends no retarget, because the old
target is unknown. Single-bit errors are corrected on every read.

7.3 Configuration table rate
----------------------------

A delivered shared interrupt costs five u_config accesses: its lookup and two
read-modify-writes of the active bit, one for ACTIVATED and one for ENDED
unless the pair cancels. The block therefore sustains about one complete
interrupt every five cycles (170 million a second). When messages arrive
faster, the FIFO fills and msg_ready falls.

8 Latency
=========

8.1 Message to slice port
-------------------------

A message reaches a slice's update port 7 cycles after it leaves the FIFO's
read side, without contention, against a limit of 8. Table 8.1 gives the
stages. Each cycle's result is registered at its end, and cycle 7 is the one in
which update_valid is high at the slice port.

====== ====================== ======================================================================
Cycle  Stage                  Work
====== ====================== ======================================================================
1      translation read       u_msi_table read, address from the FIFO's output register
2      tag check              valid, tag and range checks, interrupt ID registered
3      config read            u_config read through the table arbiter
4      correct and decode     SECDED correction, enable, priority and target decode
5      launch                 update formed and registered onto the fan-out bus
6      capture                bus to the capture register above the target slice
7      slice port             update_valid high at the slice port
====== ====================== ======================================================================

8.2 Set-pending to ACTIVATE
---------------------------

Table 8.2 gives the path of a SET that is delivered directly. It takes 5
cycles from the SET at the update port to ACTIVATE on cluster_tx, against a
limit of 10 without contention.

====== ====================== ======================================================================
Cycle  Stage                  Work
====== ====================== ======================================================================
0      update port            update_valid high at the slice port
1      port register          SET captured into the input queue
2      merge                  two oldest entries compared for one pending word
3      issue                  direct delivery decided, interrupt enters the delivery queue
4      transmit arbitration   round robin over 16 cores, transmit credit taken
5      output register        ACTIVATE high on cluster_tx
====== ====================== ======================================================================

A SET that has to wait in u_pending issues in cycle 3 and is delivered by a
TAKE when it becomes the winner. With a free issue stage its ACTIVATE is on
cluster_tx in cycle 9 (slot cycle 6 of table 6.2). *Ports and registers* 10.2
defines the figure.

9 Throughput
============

9.1 Workload and figure
-----------------------

Each slice must absorb one pending-state update every two cycles, sustained,
while it serves acknowledges. The slice bench measures it with the workload of
*Ports and registers* 10.1, which is repeated here as it stands there. The
bench offers an update every second cycle for 20,000 cycles: SET to a random
core, ID and priority, with one update in eight a CLEAR and one in 64 a
PRIORITY, each of a random ID. An update waits while the bench has no credit.
The cluster model returns a transmit credit one cycle after each ACTIVATE,
acknowledges each ACTIVATE 4 cycles after it arrives with the interrupt's
priority as the running priority, and ends it 16 cycles later with the running
priority that was in force before that acknowledge.

FIGURE updates_per_kcycle counts the updates accepted at the update port
(update_valid high) in the last 16,000 cycles, divided by 16. Acknowledges and
ENDs are not counted and take no slot. The target is at least 500.

9.2 Limit of the slot
---------------------

The issue stage starts one slot every two cycles, 500 slots per 1,000 cycles.
A SET delivered directly takes no slot. A SET that waits in u_pending takes one
slot and later its TAKE takes another. CLEAR, PRIORITY and READ take one slot
each. A merged pair takes one slot for two updates, or two slots when it
needs a follow-on slot. Per 1,000 cycles, with U updates, D direct SETs, M
pairs merged into one slot and T TAKEs, the slots limit the rate to::

    U <= 500 + D + M - T

While every core stays busy, direct deliveries stop and the update rate falls
by the rate of TAKEs. With all 16 cores backlogged and new SETs losing to the
winners, updates and TAKEs alternate at 250 each per 1,000 cycles, half the
requirement. This is a limit of single-port memories with whole-word writes.
Banking the loop memories by core would remove it but change the SRAM count
that the requirements fix, so it is not done. The requirement is therefore met
only while direct deliveries and merges make up for the TAKEs, which the
workload of 9.1 measures. The slice bench's saturate run reports the rate with
every core backlogged, and the limit stays open.

9.3 Rate of the whole block
---------------------------

The top sustains one complete interrupt every five cycles (section 7.3), about
200 updates per 1,000 cycles for all four slices together. In the assembled
block a slice therefore sees well under its own capacity, and the slice figure
is measured at the slice.

10 Protocol models
==================

The delivery and ordering rules are model-checked in Murphi before the slice
RTL is written (``make model``, outside CI), at the smallest size at which
requests collide. The message model covers the top, one slice and one core
over the update, notify and cluster links, and a message that a state does not
expect is an error. The pipeline model follows the slot pipeline cycle by
cycle, with u_pending, u_mirror, u_summary and the delivery queue, and with
only the stalls and bypasses stated in section 6. Both check ownership, data,
order and deadlock. Each counterexample becomes a bench test. *Protocol
models* gives the sizes, what each model leaves out and what was found.

11 Test
=======

11.1 Scan
---------

Scan has 40 chains of at most 1,000 flops, all reached from the west test
port. Each slice has 8 chains on main_clk. The top has 8: 7 on main_clk and 1
on fabric_clk. *Ports and registers* 2 maps chains to ports. Bit 39 of
test_scan_in and test_scan_out belongs to the fabric_clk chain and is timed
on fabric_clk in shift mode, the other bits on main_clk. No chain mixes clocks,
and none ends on the first stage of a synchronizer. The four reset
synchronizers and the register above each slice are not scanned.

Table 11.1 gives the chain lengths. The first estimates assumed one flop in
four cells; the measured lengths are counted through the netlists by
``make test-scan`` (slice on the frozen RTL, top on run T3).

================================== ======== ============== ====================
Chains                             Count    Estimate       Measured, flops
================================== ======== ============== ====================
slice, main_clk                    8        about 780      584
top, main_clk                      7        about 420      496 to 497
top, fabric_clk                    1        about 800      463
================================== ======== ============== ====================

Every chain stays well below the limit of 1,000 flops. The fabric_clk chain
holds the FIFO storage, the skid buffer and the AHB-Lite slave.

Each slice chain passes two registers of the top at either end: one beside
the west test port and one in the band above its slice. A slice chain is
therefore four flops longer at the test port than in the slice. The test port
and the slice port then each see a short path in every mode, and the wire
across the band has a main_clk cycle of its own. These 128 registers have no
reset and are not part of the top's chains.

11.2 BIST
---------

The BIST controller at the top runs March C- (10 operations a word) at speed
on main_clk, on all 19 macros. The three top macros have local collars and
run together on one address sequence. Each slice is reached through its narrow
BIST port (*Ports and registers* 9.4) and tests its four macros one at a time
in the order of the BIST_RESULT index, while the four slices and the top
macros run side by side. The controller sends each march element with its data
background, and the slice's collars step the addresses and compare locally.
The controller knows the slice's fixed return latency and records the first
failing address of each macro as a macro address, so word k of a descending
element is address depth - 1 - k. A slice whose bist_last is missing or early
is recorded as failing at the word where it was expected. The 2,048 words of
u_config set the length of a run, about 20,500 cycles (24.1 us) in an idle
block (*Test integration* 3.3), and the sweep that follows adds about 2.5 us. At most seven macros are active at once.

Results are kept per macro (done, fail, first failing address) and are read
over AHB-Lite (BIST_RESULT) and on the test port (test_bist_select,
test_bist_fail, test_bist_address). test_bist_select is registered at the
port, so test_bist_fail and test_bist_address show a new selection two
main_clk cycles after it is driven. A gate-level simulation of a full run shows
the result of every macro.

11.3 Hold-off and initialization after BIST
-------------------------------------------

A run destroys the contents of every SRAM and leaves every word at zero. A
disabled interrupt would then read priority 0 from u_mirror and be delivered.
Traffic is therefore held off from the start of a run to the end of the
initialization sweep that follows it, as *Ports and registers* 8.4 states at
the ports. At the start, the controller stops reading the message FIFO and
stops the line scan and the register engine. It waits until every update
credit is back and the notify buffers and write-back queue are empty, and then
clears its update credit counters, since each slice returns four credits again
when BIST ends. A notification that arrives after the start is taken and
dropped with its credit returned, and no write-back is made.
At the end, the top sweeps its own three macros. When the u_config sweep ends,
it sends op 0 to every slice and releases traffic. Each slice then sweeps its
macros in 256 cycles, clears its pending state, running priorities and
delivery queues and returns four update credits, so updates wait for the
slices' sweep. The line synchronizers restart with every line recorded low,
so a line that is high when the sweep ends is sent as a rise, and edges seen
during the run are kept. init_done stays 0 from the start of a run until the
sweep after it has ended, also for a run started during the sweep after
reset. The results of the run are kept.

12 Floorplan
============

12.1 Die and main sizes
-----------------------

The die is a rectangle of about 2.2:1. The four slices sit in a row along the
south edge, all in R0, with a 20 um test strip at the west end and channels of
about 10 um between them, within the limit of 12 um. The top logic and its
SRAMs fill a band along the north. A 25 x 25 um keep-out at the north-east
corner is left for the cluster's process and thermal monitor. It holds no
cells and no routing on M1 to M6.

The die follows from the slice outline, which is fixed at 170.640 x 90.180 um
(*Slice outline and budgets*, section 2). Table 12.1 derives it. Slice origins
lie on a grid of 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows
and M4 tracks), so that slice and SRAM pins land on the top's tracks.

====================== ================================================================ ==============
Item                   Derivation                                                       Value
====================== ================================================================ ==============
die to core margin     two rows of 0.27 um                                              0.540 um
first slice origin     0.540 + 20 test strip, up to the 0.432 um grid                   20.736 um
slice pitch            170.640 + 10, up to the 0.432 um grid                            181.008 um
channel                181.008 - 170.640                                                10.368 um
core east edge         20.736 + 3 x 181.008 + 170.640                                   734.400 um
die width              734.400 + 0.540                                                  734.940 um
die height             734.940 / 2.2, in whole rows (1,237)                             333.990 um
slice row              0.540 + 2.160 port strip, up to 2.700 + 90.180                   2.700 to 92.880 um
u_config               foot 92.880 + 10.8 fan-out strip, on the 2.16 um grid, + 166.6   103.680 to 270.280 um
space above u_config   333.450 core top - 270.280                                       63.170 um
====================== ================================================================ ==============

The die measures 734.940 x 333.990 um (245,460 um2) and the keep-out covers
x 709.940 to 734.940 um and y 308.990 to 333.990 um. The band's height is set
by the ratio, not by the top's logic or by u_config. It holds about 3,700 um2
of cells and 4,089 um2 of SRAM in about 177,000 um2, so the top has no
utilization target and its spare area is given to filler.

The port strip, 2.16 um (eight rows) between the slice row and the south edge,
holds the top's buffers on the cluster link ports. Every top port must have a
buffer, and a slice flush with the edge would leave no room for one.

12.2 Pins and layers
--------------------

Table 12.2 gives the pin edges. Pins on the north and south edges are on the
vertical layer M5, and those on the west edge on the horizontal layer M4. The
densest edge leaves about 1.5 um per pin, far above the track pitch.

====== ====== ========================================================== =========== ============== ========
Edge   Level  Ports, west to east                                        Pins        Length (um)    Layers
====== ====== ========================================================== =========== ============== ========
north  top    AHB-Lite and messages, clocks and resets in the middle,    418         647            M5
              wired lines up to the keep-out
south  top    cluster links of slice S under slice S                     4 x 132     4 x 170.6      M5
west   top    test port, above the slice row                             101         237            M4
east   top    none                                                       0           ..             ..
north  slice  clock, reset, update, notify, BIST, scan                   101         170.6          M5
south  slice  cluster link                                               132         170.6          M5
====== ====== ========================================================== =========== ============== ========

12.3 Slice arrangement
----------------------

Table 12.3 gives the slice from west to east. The four macros cluster round the
set-pending to reselect loop, with every pin edge facing the logic it serves.

============================ ============== ======================================================================
Column                       Width (um)     Contents
============================ ============== ======================================================================
u_pending, MY                16.72          full height, pins east toward the loop column
loop column                  about 22       input queue, merge, issue, the collars of u_pending and u_mirror,
                                            32-way tree
u_mirror and u_private, R0   33.25          u_mirror in the north half, u_private in the south against the loop
                                            column, pins west
u_summary, MY                33.25          north half, pins east toward the summary column
summary column               about 22       summary collar, entry replace, quarter trees
============================ ============== ======================================================================

With 2 um halos and margins between them, the columns fill 139.2 of the
140 um. A south strip about 35 um tall under u_mirror and u_summary holds
the winner select, the delivery queues, transmit arbitration and the cluster
link logic, next to the cluster pins. The tree result crosses u_mirror and
u_summary to the summary column on M5 and M6.

12.4 Top arrangement
--------------------

u_config stands upright near the middle of the band, above the channel between
slices 1 and 2, with the lookup logic along its pin edge and the update fan-out
leaving from its foot. The fan-out bus runs along the band's south strip, with
a capture register above each slice, and the BIST and scan wiring to the slices
runs along the same strip. The translation SRAMs sit near the message pins in
the west half. The line synchronizers line the north edge under the wired-line
pins, west of the keep-out. The BIST controller and the scan ports sit in the
west test strip.

13 Power
========

Table 13.1 gives the grid of each level. The static IR-drop limit of 2.5% per
rail is shared out between the levels, because their drops add.

====== ====================================== ============================== ======================
Level  Grid                                   Fed from                       IR-drop limit
====== ====================================== ============================== ======================
slice  M1 and M2 rails, straps on M5 and M6   supply pins on M6              0.5% (3.15 mV)
top    M1 and M2 rails, M5 and M6 straps in   bump sites on M9               2.0% (12.6 mV)
       the band, sparse M7 straps, mesh on M8
       and M9
====== ====================================== ============================== ======================

Every macro is reached by straps over it, which meet its M4 supply pins. The
top's M7 straps run over each slice and join its M6 supply pins. The slice's
drop is measured from its own pins, and the top's from the bumps to the slice
pins and its own cells.

Table 13.2 gives the SRAM power used for the analysis. These figures are
estimates, because the macros' Liberty is typical only. Each figure is the
macro's whole power, read and write energy, clock and leakage together. The
kit's Liberty gives every fakeram size the same placeholder power (1.345 pJ
on each clock edge and 128.9 uW of leakage), so sign-off reads copies of it
that keep the timing and hold no power (``make sram-views``). The switching
power of the nets that an SRAM drives is counted with those nets, as for any
other driver.

==================== ==================== ============== ==============
Macro                Instances            Each (mW)      Total (mW)
==================== ==================== ============== ==============
fakeram7_2048x39     1                    3.0            3.0
fakeram_256x128      4                    2.5            10.0
fakeram7_64x256      8                    2.0            16.0
fakeram7_128x64      4                    1.0            4.0
fakeram7_256x32      2                    1.0            2.0
all SRAMs            19                   ..             35.0
==================== ==================== ============== ==============

14 Targets
==========

Table 14.1 lists the targets and how each is shown. Limits that sign-off
reads stand in the sign-off limits of each level, and the specification's
figures in *Ports and registers* 10.

================================== ======================================== ============================================================
Target                             Limit                                    Shown by
================================== ======================================== ============================================================
main clock, func and bist          850 MHz at SS, 0.63 V, 100 C             sign-off timing at the slow and fast corners, extracted
                                                                            parasitics, 5% OCV
fabric clock, shift clock          500 MHz, 100 MHz                         sign-off timing
uncertainty                        setup 3% of the period, hold 10 ps       sign-off limits
port delays at the top             cluster links 530 ps, test port 470 ps,  sign-off limits
                                   messages 1.1 ns, AHB-Lite 0.8 ns
slice port budgets                 *Port budgets*                           slice sign-off
flat timing across both levels     no violation, extracted parasitics       project flat timing script
SRAM paths with their collars      functional targets, no exception         project SRAM path slack report
cells                              slice about 40,300 (limit 50,000), top   sign-off placement figures
                                   25,800 (limit 30,000), section 1.1
utilization at freeze              54% in the slice                         project script
channels between slices            at most 12 um                            project script
SLVT cells                         at most 35%                              project script
keep-out, pin edges, macro         section 12                               project floorplan check in CI
orientation, layers
static IR drop                     2.5% per rail: 2.0% top, 0.5% slice      sign-off ir
message to slice port              at most 8 cycles                         project latency test
set-pending to ACTIVATE            at most 10 cycles                        slice bench, FIGURE activate_latency_cycles
pending-state updates              one every two cycles: at least 500 per   slice bench workload, FIGURE updates_per_kcycle, and the
                                   1,000 cycles                             saturate run (section 9.2)
back-to-back updates to one word   merge in one cycle                       slice bench merge test
scan                               40 chains, at most 1,000 flops each      project scan shift simulation through every chain
BIST                               pass on all 19 macros, result per macro  gate-level simulation of a full run
resets                             section 3 and *Ports and registers* 3    slice and top bench reset runs, four-state simulation
layout                             DRC, LVS, antennas, grid at every level  sign-off
sign-off                           SIGNOFF PASS at every level              sign-off
================================== ======================================== ============================================================
