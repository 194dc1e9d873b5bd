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

Four schemes were tried in the reference model (``SlotThroughput`` in
``model/irqd_model.py``). It follows each operation at the level of the
port cycles of u_pending, u_mirror and u_summary, with merging, direct
delivery and a cluster that replies as the bench's does. Its figures are for
comparing schemes and are not cycle exact. The model gives the RTL's figures
for the current scheme in both workloads, and 64 ACTIVATEs per 1,000 cycles
in the workload run against 57 measured. The tables below were made with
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
3   flop copy of each core's winner word, which holds the  500       63          500      250
    TAKEs' clears, a TAKE that hits it leaves u_pending
    alone, summary entries written once they are known to
    change, updates win two slots in three
=== ====================================================== ========= =========== ======== ===========

The workload run offers one update every second cycle, so 500 is its ceiling
and every scheme reaches it. Scheme 1 only moves slots from TAKEs to
updates, so the cores are served less often. Scheme 2 frees u_pending cycles
and is the best of the first three, but it holds the SETs to two port cycles
each and still falls 120 short.

Scheme 3 keeps, for each core, a flop copy of the u_pending word (one block
of one core) that holds the core's winner. A TAKE clears its bit in the copy
only, so the copy holds the deferred clears until its word is written again.
The group's next best is found as before, from the group's 32 bits in the
copy and its u_mirror word, and the entry is replaced in u_summary. A TAKE
that hits the copy reads its summary word at issue and holds it in a
register for a cycle, so that its read and write fall on the cycles that the
updates' summary reads leave free. A TAKE whose winner lies in another word
misses. It reads that word from u_pending into the copy, writes the old copy
back in the next cycle if it holds clears, and uses the summary timing of the
current TAKE. An update to a copied word takes the word from the copy and
writes the merged word to both, which also writes the deferred clears. An
update to a word that is still being loaded waits.

The issue stage learns only from the summary read whether a SET changes its
entry, so in scheme 3 no update holds a summary write cycle at issue. A SET
whose entry changes writes its word from a register in the first free cycle
after the read, and the next update waits while that write is outstanding. A
TAKE waits while an update of the same core and quarter may still write its
summary word, since one of the two writes would be lost. A SET to a word
without a copy holds its u_pending write even when its bit is already set,
because that too is known only from the read. Per 1,000 cycles, with M TAKEs
that miss their copy and write the old one back and W updates that write
their summary entry, the two ports then limit the scheme to::

    2 U + 2 M <= 1000      (u_pending)
    U + W + 2 T <= 1000    (u_summary)

In the backlog run every TAKE in the window hits its copy (1,500 of 1,500),
because each core's winners are IDs 0 to 127 in ID order. No SET in the
window changes its entry, because each loses in its group to an earlier SET
at the same priority with a lower ID. The SETs alone then hold u_pending in
every cycle, and u_summary is busy in every cycle with 500 SET reads and 250
TAKEs of two cycles each. u_summary is the port that binds. It holds the
ACTIVATEs to 250, and a miss or an entry write takes a cycle that the run
does not have.

Table 3.2 gives the cycles per 1,000 in which each port is busy in the
backlog run.

=== ========= ======== =========
No  u_pending u_mirror u_summary
=== ========= ======== =========
0   1000      750      1000
1   1000      833      1000
2   1000      571      761
3   1000      750      1000
=== ========= ======== =========

Table 3.3 gives the registers that scheme 3 adds to each slice.

========================================================= ===== ====== =====
Register                                                  Bits  Copies Flops
========================================================= ===== ====== =====
winner word copy                                          128   16     2,048
block of the copy                                         4     16     64
copy valid                                                1     16     16
copy holds clears not yet in u_pending                    1     16     16
summary word of a TAKE that hits, from read to write      256   1      256
summary word waiting for its write, with core, quarter    263   1      263
and valid
total                                                                  2,663
========================================================= ===== ====== =====

The 2,663 flops are 57% more than the slice's 4,676 registers (18,704 in the
four slices), and as SDFHx1 cells they take 971 um2, 19% more than the
5,102.7 um2 of standard cells placed at depth 2 (*Slice outline and budgets*,
table 2.1). The copies' load multiplexers and the two 16-way selections of a
core's copy (128 bits for updates and write-backs, the 32 bits of one group
for the TAKE) add roughly 6,000 cells more by count, not by synthesis. The
slice would grow by about a fifth from its 39,171 placed cells and need a
wider outline. Each of its eight scan chains would hold about 920 flops,
within the limit of 1,000.

Two variants of the backlog run were made in the model only. With each
core's winners alternating between two words (IDs k and 128 + k pending at
priority 20 + k, k from 0 to 79), every TAKE misses and scheme 3 gives 333 updates and 166
ACTIVATEs, below scheme 2. With each new SET one priority step better than
the one before it in its group (``priority_step=1``), every SET writes its
entry, u_summary has no cycle left for TAKEs, and schemes 2 and 3 both give
500 updates and no ACTIVATE at all, because the issue stage lets updates
pass a TAKE that cannot issue.

None of schemes 0 to 2 reaches 500 in both workloads. Scheme 3 reaches 500
in both in the model, with no margin. In the backlog run u_pending and
u_summary are busy in every cycle, and the figure holds only while each
core's successive winners share a word and new SETs leave their entries
unchanged. It costs 2,663 flops per slice. The RTL is unchanged. Scheme 3
would need a slice outline beyond its die-area target of 15,300 to 15,400
um2, and its figure of 500 rests on the bench's order of winners and SETs,
so it stands as a candidate for a later revision of the slice.

4 Not tried or not checked
==========================

The following were not tried:

* banking u_pending, u_mirror or u_summary by core or by word, which would
  change the macro count,
* coalescing SETs to one word across the whole input queue, which gives
  nothing here because the backlog run sends each SET to another word,
* an issue stage that holds updates back for a waiting TAKE, which would
  serve the cores in the second variant above at the cost of updates.

Schemes 2 and 3 were modelled only. Their deferred clears, copies, summary
timing and interlocks were not written in RTL or checked for the ordering
rules of the *Specification*, section 5. For scheme 3 these were not checked
either: the selection of a core's copy into the pending merge and into tree
levels 1 to 3, both on the single-cycle loop paths of cycle 1
(*Specification*, section 6.3), the placement of the copies in the loop
column, and the cell count above. The model was checked against the RTL in
the two workloads above and in no other, and for the current scheme only.

The model decides at issue whether a scheme 2 SET writes its u_pending word
and its summary entry, which the hardware learns only from the reads. It
counts a SET as unchanged in its group when the SET ties the group's best
priority with a lower ID, which does not occur in the backlog run, where the
SETs to a group come in rising ID order. It also counts a u_mirror read for
every SET, which a SET does not need (*Specification*, table 6.1).
