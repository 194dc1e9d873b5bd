.. ============================================================================
.. interface.rst : ports, messages and registers of irqd
.. ============================================================================

=====================================
otterburn-irqd: ports and registers
=====================================

This datasheet gives what is seen at the ports and registers of the interrupt
distributor ``irqd`` and of its redistributor slice ``irqd_slice``. It is
written to verify from. Encodings are also given in ``rtl/irqd_pkg.sv``, and
the two must agree.

1 Conventions
=============

Every signal is active high unless its name ends in ``_n``. A transfer on a
valid/credit link takes place in a cycle in which ``valid`` is sampled high on
the rising edge. A credit is a one-cycle pulse that returns one buffer entry.
Cycle counts are of ``main_clk`` unless stated otherwise.

Interrupts are named as in the plan. Shared IDs run from 0 to 2047, private
IDs from 0 to 31 per core. A group is 32 consecutive shared IDs (group
``g = id[10:5]``). Priority has 7 bits and 0 is the highest. Of two
interrupts, the lower priority value wins, then a private one over a shared
one, then the lower ID. The half has 64 cores; ``core[5:4]`` selects the slice
and ``core[3:0]`` the core within it.

2 Top-level ports
=================

Table 2.1 lists the ports of ``irqd``.

=========================== ===== ========== ================================================
Port                        Dir   Clock      Function
=========================== ===== ========== ================================================
main_clk                    in    ..         main clock, 850 MHz
fabric_clk                  in    ..         fabric clock, 500 MHz, asynchronous to main_clk
main_rst_n                  in    async      main reset, active low
fabric_rst_n                in    async      fabric reset, active low
wired_irq[255:0]            in    async      wired interrupt lines; line k is shared ID k
msg_valid                   in    fabric     message offered
msg_ready                   out   fabric     message accepted when both are high
msg_data[63:0]              in    fabric     [63:32] device ID, [31:0] event ID
ahb_hsel                    in    fabric     AHB-Lite slave select
ahb_haddr[17:0]             in    fabric     byte address
ahb_htrans[1:0]             in    fabric     transfer type
ahb_hwrite                  in    fabric     write
ahb_hsize[2:0]              in    fabric     transfer size; only 3'b010 (word) is legal
ahb_hwdata[31:0]            in    fabric     write data
ahb_hready                  in    fabric     previous transfer has ended
ahb_hreadyout               out   fabric     this slave ends the transfer
ahb_hresp                   out   fabric     0 OKAY, 1 ERROR
ahb_hrdata[31:0]            out   fabric     read data
clusterS_tx_valid           out   main       flit to cluster S (S = 0 to 3)
clusterS_tx_data[63:0]      out   main       flit
clusterS_tx_credit          in    main       credit from cluster S
clusterS_rx_valid           in    main       flit from cluster S
clusterS_rx_data[63:0]      in    main       flit
clusterS_rx_credit          out   main       credit to cluster S
test_mode                   in    static     scan test mode
test_scan_enable            in    static     scan shift enable
test_scan_in[39:0]          in    main       scan chain inputs
test_scan_out[39:0]         out   main       scan chain outputs
test_bist_start             in    main       a rise starts a BIST run; high at main_rst_n release counts as a rise
test_bist_select[4:0]       in    main       macro whose result is shown
test_bist_done              out   main       the BIST run has ended
test_bist_fail              out   main       the selected macro failed
test_bist_address[10:0]     out   main       first failing address of the selected macro
=========================== ===== ========== ================================================

The cluster link ports of cluster S connect straight to slice S. Scan chains
0 to 7 belong to slice 0, 8 to 15 to slice 1, 16 to 23 to slice 2 and 24 to
31 to slice 3. Chains 32 to 38 are the top's main_clk chains and chain 39 the
top's fabric_clk chain.

3 Resets
========

3.1 What each reset does
------------------------

Both resets are asynchronous when asserted and are synchronized in each
domain before they are released. Table 3.1 gives the logic that each one
clears.

================================ ============ ==============
Logic                            main_rst_n   fabric_rst_n
================================ ============ ==============
main-domain logic and slices     cleared      kept
SRAM contents                    swept        kept
message FIFO, both sides         cleared      cleared
register handshake, both sides   cleared      cleared
AHB-Lite slave                   kept         cleared
================================ ============ ==============

Either reset clears both sides of the message FIFO and of the register
handshake, because a pointer reset on one side alone replays stale entries.
A message held in the FIFO when either reset is asserted is lost. A register
access in flight when either reset is asserted ends with an ERROR response if
the AHB-Lite slave is not itself in reset. An access that ends within two
fabric_clk cycles of the assertion may instead end with OKAY and the main
side's answer.

After main_rst_n is released, the initialization sweep writes every SRAM
(u_config to disabled entries with priority 127, the translation tables to
invalid, and in each slice u_pending and u_summary to empty, u_mirror to
priority 127 and group 0, and u_private to disabled). The sweep of u_config
takes 2,048 cycles. Until it ends, ``msg_ready`` is low and every AHB-Lite
access to a main-domain register ends with ERROR. The slices leave reset when
it ends, sweep their own macros in 256 cycles and then return four credits on
clusterS_rx_credit and their update credits, about 2,310 cycles after
main_rst_n rises, so the slices' sweep ends last. Until then no update is sent
to a slice. STATUS is a fabric-domain register and can be read at any time
outside fabric reset.

3.2 Minimum length and ports in reset
-------------------------------------

Each reset must be held low for at least 20 ns with both clocks running. That
is 10 fabric_clk and 17 main_clk cycles, which covers the two-stage reset
synchronizers in both domains and the toggle handshake of a register access in
flight. Either clock may run below its rated frequency, at any ratio to the
other. Each reset then lasts at least 20 ns, 17 main_clk cycles and 10
fabric_clk cycles. No port accepts a transfer while the logic behind it is in
reset: ``msg_ready`` is low during either reset and until the sweep ends,
``ahb_hreadyout`` is high with OKAY during fabric reset and main-domain
accesses end with ERROR during main reset, and no credit is returned on the
update, notify or cluster links during main reset.

The first access after a reset ends is served as in normal operation: a
message offered in the first fabric cycle after msg_ready rises is accepted,
and an AHB-Lite access in the first cycle after fabric_rst_n is released is
served (STATUS) or answered with ERROR (a main-domain register before the
sweep ends).

4 Message ingress
=================

A message is accepted in a fabric_clk cycle in which msg_valid and msg_ready
are both high. msg_data carries the device ID in [63:32] and the event ID in
[31:0]. The translation index is ``{device_id[3:0], event_id[4:0]}``, and
device_id[3] selects the bank (u_msi_table0 or u_msi_table1). The entry is
hit when it is valid, its device tag equals device_id[23:4], device_id[31:24]
is zero and event_id[31:5] is zero. A hit sends SET for the entry's
interrupt ID. Every other message is rejected and counts in REJECT_COUNT.

msg_ready falls when the 8-entry message FIFO and the 2-entry skid buffer
before it are full, so up to 10 messages are taken while the main side takes
none. A message to the slice's update port takes 7 cycles without contention,
counted from the cycle in which it leaves the FIFO's read side to the cycle in
which update_valid is high at the slice port (limit 8).

5 Wired lines
=============

Each wired line has a two-stage synchronizer. A change of a synchronized line
is recorded and sent in a round-robin scan as one event for that ID, which is
looked up in u_config. Table 5.1 gives what each event does.

================ ================ ==========================================
Trigger (CONFIG) Line change      Update sent to the target core
================ ================ ==========================================
level (1)        rises            SET
level (1)        falls            CLEAR
edge (0)         rises            SET
edge (0)         falls            none
================ ================ ==========================================

When ENDED arrives for a wired ID whose line is configured level-sensitive
and still high, the scan sends SET again, also where the ACTIVATED and ENDED
pair cancels in the notify collector. A level line that stays high is
therefore served again after each END. A fall shortly after the END may be
looked up before or after the SET that the END brings, so the line may be
served once more after it falls.

In an idle block a line change leads to its ACTIVATE within 20 cycles. Under
load the scan and the table port add delay, with no stated bound.

6 AHB-Lite registers
====================

6.1 Access rules
----------------

Only single word transfers are served (ahb_hsize = 3'b010, address aligned).
Any other size, a misaligned address, or an address outside the map ends
with a two-cycle ERROR response. A write to a read-only register or field is
ignored and a read of a write-only register returns 0, both with OKAY. There
is no ahb_hburst port. Each word transfer, NONSEQ or SEQ, is served alone,
and IDLE and BUSY get a zero-wait OKAY.
Main-domain registers insert wait states while the access crosses to
main_clk and back, and end with ERROR before the initialization sweep ends
and while BIST runs. Table 6.1 gives the register map.

=============== ===================== ====== ===========================================
Offset          Register              Access Domain
=============== ===================== ====== ===========================================
0x00000         STATUS                R      fabric
0x00004         BIST_CONTROL          W      main
0x00008         REJECT_COUNT          R/W    main; any write clears it
0x0000C         SET_PENDING           W      main
0x00010         CLEAR_PENDING         W      main
0x00040 + 4m    BIST_RESULT[m]        R      main, m = 0 to 18
0x01000 + 4i    TRANSLATION[i]        R/W    main, i = 0 to 511
0x02000 + 4n    CONFIG[n]             R/W    main, n = 0 to 2047
0x04000 + 4p    PRIVATE[p]            R/W    main, p = core * 32 + private ID
0x10000 + 4q    PENDING[q]            R      main, q = core * 64 + group
=============== ===================== ====== ===========================================

6.2 Fields
----------

Table 6.2 gives the fields and their values after reset. A field not listed
reads 0.

=============== =========== ========================================= =======
Register        Bits        Field                                     Reset
=============== =========== ========================================= =======
STATUS          [0]         init_done: sweep has ended                0
STATUS          [1]         bist_running                              0
STATUS          [2]         bist_done: a BIST run has ended           0
STATUS          [3]         bist_fail: some macro failed              0
BIST_CONTROL    [0]         write 1 to start a BIST run               ..
REJECT_COUNT    [15:0]      rejected messages, saturating             0
SET_PENDING     [10:0]      shared ID, sent as SET like a message     ..
CLEAR_PENDING   [10:0]      shared ID, sent as CLEAR to its target    ..
BIST_RESULT     [0]         done                                      0
BIST_RESULT     [1]         fail                                      0
BIST_RESULT     [26:16]     first failing address                     0
TRANSLATION     [31]        valid                                     0
TRANSLATION     [30:20]     interrupt ID                              0
TRANSLATION     [19:0]      device tag, compared with device_id[23:4] 0
CONFIG          [6:0]       priority                                  127
CONFIG          [7]         group bit                                 0
CONFIG          [8]         enable                                    0
CONFIG          [9]         trigger: 1 level, 0 edge                  0
CONFIG          [15:10]     target core                               0
CONFIG          [16]        active, read-only                         0
PRIVATE         [6:0]       priority                                  127
PRIVATE         [7]         group bit                                 0
PRIVATE         [8]         enable                                    0
PRIVATE         [9]         pending, read-only                        0
PRIVATE         [10]        active, read-only: set by an              0
                            ACKNOWLEDGE that matches a queue
                            entry, cleared by END
PENDING         [31:0]      bit k: ID group * 32 + k pending          0
=============== =========== ========================================= =======

BIST_RESULT index m is 0 for u_msi_table0, 1 for u_msi_table1, 2 for
u_config, and ``3 + 4 * s + k`` for macro k of slice s (k = 0 u_pending,
1 u_mirror, 2 u_summary, 3 u_private). The same index selects the macro on
test_bist_select.

6.3 Effects of register writes
------------------------------

A CONFIG write is a read-modify-write of u_config that holds the table port
for two consecutive cycles. The effective priority of an interrupt is its
priority while it is enabled and 127 while it is disabled. When a write
changes the effective priority or the group bit, a PRIORITY update with the
new values goes to all four slices, and the slice that holds the target core
recomputes that core's summary. When a write changes the target core, a
CLEAR with report goes to the old core. If the slice reports that the bit
was set, a SET goes to the new core. The active bit is set by ACTIVATED and
cleared by ENDED, and a write leaves it unchanged.

A PRIVATE write sends PRIVATE_WRITE to the slice; a PRIVATE or PENDING read
sends PRIVATE_READ or READ and waits for READ_DATA. SET_PENDING and
CLEAR_PENDING look the ID up in u_config as a message or a wired line does.

7 Cluster link
==============

Each direction carries one 64-bit flit per valid cycle and returns one credit
per freed buffer entry. The transmitter's credit counter is zero after reset;
the receiver returns one credit per buffer entry once it is ready. The slice
receives into a 4-entry buffer and returns its four credits after its
initialization sweep. The slice transmits only while it holds a credit, and
accepts up to 15 credits. Table 7.1 gives the flit fields; unused bits are 0
when sent and ignored when received.

============= ========= =========================================================
Bits          Field     Use
============= ========= =========================================================
[63:60]       type      tx: 1 ACTIVATE; rx: 1 ACKNOWLEDGE, 2 END, 3 PRIVATE_SET, 4 PRIVATE_CLEAR
[59:56]       core      core within the slice
[55]          private   1 for a private ID
[54:44]       id        shared ID, or private ID in [48:44]
[43:37]       priority  ACTIVATE: effective priority; ACKNOWLEDGE, END: new running priority
[36]          group     ACTIVATE: group bit
============= ========= =========================================================

An rx flit of another type is dropped and its credit returned.

8 Delivery rules
================

8.1 Normal operation
--------------------

A shared interrupt becomes pending at a core with SET and stops being
pending with CLEAR or with its activation. A private interrupt becomes
pending with PRIVATE_SET and stops with PRIVATE_CLEAR or its activation.
Each core has a running priority (127 after reset) and a delivery queue of
DELIVERY_DEPTH entries (``irqd_slice_pkg::DELIVERY_DEPTH``) that holds the
activations the core has not acknowledged.

The slice sends ACTIVATE for a core's best pending interrupt while all of
these hold:

* its effective priority is strictly below the core's running priority and
  strictly below the priority of every entry in the core's delivery queue,
* no entry of the core's delivery queue holds its ID and private bit,
* the delivery queue has room and the slice holds a transmit credit.

Activation clears the pending bit and enters the interrupt in the delivery
queue. An ACKNOWLEDGE whose core, ID and private bit match an entry frees that
entry, sets the running priority from the flit and, for a shared ID, sends
ACTIVATED to the top. An END sets the running priority from the flit and, for
a shared ID, sends ENDED. An ACKNOWLEDGE that matches no entry is dropped.

Transmit arbitration is round robin over the 16 cores. A SET delivered
directly at its issue is sent ahead of the round robin in the first cycle
with a transmit credit.

8.2 Settling windows
--------------------

The slice is pipelined, so a change takes some cycles to reach the winner.
Every check of the rules above allows a window of 32 cycles, counted from the
cycle in which the update or rx flit is accepted at its port:

* An interrupt made pending, or whose priority was lowered, fewer than 32
  cycles before an ACTIVATE may be passed over by it.
* A CLEAR or a raised priority accepted fewer than 32 cycles before an
  ACTIVATE of that ID may or may not stop it. One accepted 32 or more cycles
  before always does.
* A running priority from an ACKNOWLEDGE or END accepted fewer than 8 cycles
  before an ACTIVATE may be ignored by it.

Without contention, an update that makes an interrupt deliverable leads to
its ACTIVATE within 10 cycles (section 10).

8.3 Requests that meet
----------------------

Table 8.1 gives the outcome wherever requests can meet on one address or
resource.

=============================================== ===========================================================
Requests                                        Outcome
=============================================== ===========================================================
Two updates to one pending word, back to back   merged into one operation with one pending write; both
                                                take effect in port order
Two SETs of one ID                              one pending bit; at most one ACTIVATE for both
SET of an ID whose ACTIVATE is in the queue     pends the ID again, whatever its priority; it is
                                                delivered once more after the core acknowledges the
                                                first
SET accepted within 32 cycles before an         order free: it merges into that activation, or pends the
ACTIVATE of the same ID                         ID again
CLEAR against an activation of the same ID      activation is final; a CLEAR that issues after the TAKE
                                                finds the bit clear; within the window the order is free
CLEAR of an activated, unacknowledged ID        no effect on the activation
PRIORITY against a SET of the same ID           port order; the SET carries its own priority, a later
                                                PRIORITY replaces it
Merged pair in two groups                       the follow-on slot issues directly after the first slot,
                                                with no other operation between them
AHB CONFIG write against a lookup of that ID    order free: the lookup uses the old or the new entry; the
                                                PRIORITY or retarget updates that follow the write are
                                                sent after that lookup's update
ACTIVATED and ENDED of one ID both queued       the pair cancels in the notify collector; active stays 0
Active-state write-back against a CONFIG write  each read-modify-write holds the port for two cycles, so
                                                neither is lost
BIST start against traffic                      the run starts once the update and notify paths are idle;
                                                messages wait in the FIFO (msg_ready falls when it fills)
Cluster flits during BIST                       dropped, and their credits returned
PRIVATE_READ on the update port against a       order free between the two ports: READ_DATA may or may not
cluster flit of the same private ID             show the flit's change to the pending or active bit
=============================================== ===========================================================

8.4 BIST and the SRAM contents
------------------------------

A BIST run destroys the contents of every SRAM. From the start of a run
until the initialization sweep that follows it ends, no message is accepted
from the FIFO, no update is sent and main-domain register accesses end with
ERROR. From the start of the march until each slice's own 256-cycle sweep,
which starts when the u_config sweep ends, has ended, cluster flits are
dropped and their credits returned. An ACTIVATE decided before the run may
still be sent during it. The activation is discarded with the others when
the run ends.

When the run ends, the sweep runs as after a reset. Every slice clears its
pending state, running priorities and delivery queues, and the line
synchronizers restart with every line recorded low, so a line that is high
when the sweep ends is sent as a rise against its swept entry. The BIST
results and REJECT_COUNT are kept. Software then programs the tables again.

9 Slice ports
=============

9.1 Port list
-------------

Table 9.1 lists the ports of ``irqd_slice``. Every input and output is
registered inside the slice. main_rst_n reaches the slice already
synchronized to main_clk and is used as a synchronous reset.

======================= ===== ==========================================================
Port                    Dir   Function
======================= ===== ==========================================================
main_clk                in    main clock
main_rst_n              in    reset, synchronous to main_clk, active low
update_valid            in    update offered; needs an update credit
update_op[2:0]          in    operation, table 9.2
update_core[3:0]        in    core within the slice
update_id[10:0]         in    shared ID, or private ID in [4:0]
update_data[15:0]       in    operation data, table 9.2
update_credit           out   one entry of the 4-entry update queue freed
notify_valid            out   notification; needs a notify credit
notify_op[1:0]          out   0 ACTIVATED, 1 ENDED, 2 READ_DATA, 3 CLEARED
notify_data[31:0]       out   table 9.3
notify_credit           in    one notify buffer entry freed at the top
bist_valid              in    starts one march element, or ends BIST
bist_op[2:0]            in    [0] read, [1] write, [2] descending; 0 ends BIST
bist_select[1:0]        in    0 u_pending, 1 u_mirror, 2 u_summary, 3 u_private
bist_background         in    data background
bist_fail               out   read data of one word differed
bist_last               out   result of the element's last word
scan_in[7:0]            in    scan chain inputs
scan_out[7:0]           out   scan chain outputs
scan_enable             in    scan shift enable
test_mode               in    scan test mode
cluster_tx_valid        out   flit to the cluster
cluster_tx_data[63:0]   out   flit
cluster_tx_credit       in    credit from the cluster
cluster_rx_valid        in    flit from the cluster
cluster_rx_data[63:0]   in    flit
cluster_rx_credit       out   credit to the cluster
======================= ===== ==========================================================

9.2 Update operations
---------------------

The top holds an update credit counter for each slice, zero after reset. The
slice returns four credits after its initialization sweep, and one for each
update that leaves its queue. Table 9.2 gives the operations.

======= ============== ============ =============================================================
Code    Operation      update_id    update_data
======= ============== ============ =============================================================
0       SET            shared ID    [6:0] effective priority, [7] group bit
1       CLEAR          shared ID    [8] report: send CLEARED with the old pending bit
2       PRIORITY       shared ID    [6:0] effective priority, [7] group bit, [9] recompute the
                                    summary of update_core
3       READ           shared ID    none; READ_DATA returns the 32 pending bits of the ID's group
4       PRIVATE_WRITE  private ID   [6:0] priority, [7] group bit, [8] enable
5       PRIVATE_READ   private ID   none; READ_DATA returns the 16-bit private entry
6, 7    reserved       ..           ignored; the credit is returned
======= ============== ============ =============================================================

PRIORITY goes to every slice, so that each slice's mirror holds the
effective priority of every shared ID. Only the slice that holds the target
core gets recompute set.

9.3 Notifications
-----------------

The slice holds a notify credit counter, zero after reset. The top returns
four credits once it leaves reset. Table 9.3 gives notify_data.

=========== ===================================================================
Operation   notify_data
=========== ===================================================================
ACTIVATED   [14:11] core, [10:0] shared ID
ENDED       [14:11] core, [10:0] shared ID
READ_DATA   [31:0] pending bits of a group, or [15:0] a private entry
CLEARED     [15] old pending bit, [14:11] core, [10:0] shared ID
=========== ===================================================================

Private entries are 16 bits: [6:0] priority, [7] group bit, [8] enable,
[9] pending, [10] active, [15:11] zero.

9.4 BIST port
-------------

A bist_valid pulse with a nonzero bist_op starts one march element on the
selected macro and puts every collar of the slice on its BIST side; the slice
stops functional work. The collar steps through every word in ascending or
descending order. For each word it reads and compares with the background
repeated over the word when op[0] is set, then writes the background, or its
complement when op[0] is also set, when op[1] is set. A word with one
operation takes one cycle, a word with two takes two.

The result of word k of the element (k = 0 for the first word in its order)
is on bist_fail in cycle ``4 + s * k`` after the cycle in which bist_valid
was high at the slice port, with s the word's number of cycles. bist_last is
high in the cycle of the last word's result. bist_fail is 0 for an element
without a read. The next element may start in the cycle after bist_last.

A bist_valid pulse with op 0 ends BIST: the collars return to the functional
side and the slice runs its initialization sweep and returns four update
credits, as after reset.

March C- is the sequence (write 0 ascending), (read 0 write 1 ascending),
(read 1 write 0 ascending), (read 0 write 1 descending), (read 1 write 0
descending), (read 0 ascending), with background 0 written as bist_background
= 0 and so on.

10 Measured figures
===================

10.1 Throughput workload
------------------------

The slice bench offers an update every second cycle for 20,000 cycles: SET to
a random core, ID and priority, with one update in eight a CLEAR and one in 64
a PRIORITY, each of a random ID. An update waits while the bench has no
credit. The cluster model returns a transmit credit one cycle after each
ACTIVATE, acknowledges each ACTIVATE 4 cycles after it arrives with the
interrupt's priority as the running priority, and ends it 16 cycles later
with the running priority that was in force before that acknowledge. FIGURE
updates_per_kcycle is the number of updates accepted at the update port
(update_valid high) in the last 16,000 cycles, divided by 16. The target is
at least 500.

Each interrupt that waits in u_pending costs a SET slot and later a TAKE
slot, and the issue stage alternates between updates and TAKEs while both
wait. While every core is busy, the update rate therefore falls by the rate of
TAKEs. This is a limit of single-port memories with whole-word writes.

10.2 Activation latency
-----------------------

FIGURE activate_latency_cycles is the largest number of cycles, over all
uncontended samples, from the cycle in which a SET is high at the update port
to the cycle in which its ACTIVATE is high at cluster_tx. A sample is
uncontended when the slice holds no other update, TAKE or ACTIVATE for any
core and the core's queue is empty. The target is at most 10.
