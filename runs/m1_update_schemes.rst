.. ============================================================================
.. m1_update_schemes.rst : update rate with every core backlogged
.. ============================================================================

=================================================
M1: update schemes with every core backlogged
=================================================

1 Backlog run
=============

The slice bench has a run of its own for design review rows 6 and 14
(``+test=backlog``). IDs 0 to 191 are pending at priority 20 at all 16 cores.
A SET at priority 100 is offered every second cycle, each to another pending
word among IDs 1024 to 2047, so no two of them merge and every one loses to
the winners. The cluster acknowledges each ACTIVATE after 4 cycles and ends it
26 cycles later, so a core that is served ends an interrupt about every 30
cycles. Updates accepted at the port are counted over 6,000 cycles after a
warm-up of 1,000. The run was made on the frozen RTL with ``signoff run
signoff/irqd_slice.toml -j 2 --only lock,design,bench``, and its log reads::

    FIGURE backlogged_updates_per_kcycle 250
    FIGURE backlogged_activates_per_kcycle 250
    backlog: 3500 offered, 1500 accepted in the window, every core busy in 94 of 94 samples
    ERROR cycle 28400: 250 updates per 1000 cycles with every core backlogged, 500 required

The run fails against the requirement of 500 and stays in the bench as a
listed miss. The other twelve runs pass, and all runs together take 4.4 s.

2 Cause
=======

The issue stage starts one slot every two cycles and alternates between
updates and TAKEs while both wait, so each gets 250 slots per 1,000 cycles.
Below the slot lies a harder limit. A SET to a word that no other update in
the queue touches must read and write its u_pending word, because the macro
has one port and writes whole words. At 500 such SETs per 1,000 cycles the
u_pending port is busy in every cycle, and a TAKE, which must at least read
the pending word of its group to find the next best, has no cycle left. With
T TAKEs per 1,000 cycles that each read u_pending once and never write it,
the rate is therefore bounded by::

    U <= 500 - T / 2

No scheme that keeps the 19 macros can reach 500 in this workload while any
core is served, unless TAKEs stop reading u_pending.

3 Schemes in the model
======================

Three schemes were tried in the reference model (``SlotThroughput`` in
``model/irqd_model.py``). It follows each operation at the level of the
port cycles of u_pending, u_mirror and u_summary, with merging, direct
delivery and a cluster that replies as the bench's does. Its figures are for
comparing schemes and are not cycle exact. The model gives the RTL's figures
for the current scheme in both workloads, and 64 ACTIVATEs per 1,000 cycles
in the workload run against 57 measured. The table below was made with
``python3 model/irqd_model.py``.

Table 3.1 gives the updates and ACTIVATEs per 1,000 cycles of each scheme.

=== ====================================================== ========= =========== ======== ===========
No  Scheme                                                 Workload  ACTIVATEs   Backlog  ACTIVATEs
=== ====================================================== ========= =========== ======== ===========
0   current: one slot every two cycles, updates and TAKEs  500       64          250      250
    alternate (RTL: 500 and 250)
1   updates win two slots in three while TAKEs wait        500       64          333      166
2   TAKE reads u_pending only and defers its clear (four   500       65          380      190
    per core, held in flops), an update reads its summary
    word one cycle later, unchanged words and entries are
    not written, updates win two slots in three
=== ====================================================== ========= =========== ======== ===========

The workload run offers one update every second cycle, so 500 is its ceiling
and every scheme reaches it. Scheme 1 only moves slots from TAKEs to
updates, so the cores are served less often. Scheme 2 frees u_pending cycles
and is the best of the three, but it holds the SETs to two port cycles each
and still falls 120 short. None reaches 500 in both workloads, so no RTL
change is proposed.

4 Not tried or not checked
==========================

The following were not tried:

* banking u_pending, u_mirror or u_summary by core or by word, which would
  change the macro count,
* a flop cache of pending words or group priorities large enough for a TAKE
  to skip u_pending (about 16 x 384 flops for one word per core, against a
  slice that is already above its cell estimate),
* coalescing SETs to one word across the whole input queue, which gives
  nothing here because the backlog run sends each SET to another word.

Scheme 2 was modelled only. Its deferred clears, its later summary read and
its timing were not written in RTL or checked for the ordering rules of the
*Specification*, section 5. The model was checked against the RTL in the two
workloads above and in no other.
