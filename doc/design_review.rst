.. ============================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. ============================================================================

==============================
otterburn-irqd: design review
==============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it
step by step: area and pins against the floorplan, budgets across the levels
and corners, the clock and power plans, and the design's own hazards. Rows 1
to 11 come from that review and rows 12 to 17 from a second reading of the
fixed plan. The fixes are part of the *Specification*.

Table 1.1 lists each failing case with its severity, the fix or the reason for
none, the test or run that covers it and the result. Results are on the frozen
RTL unless the row says otherwise, and the runs are named as in the run table.

.. list-table:: Table 1.1 Findings and results
   :header-rows: 1
   :widths: 4 30 7 30 20 30

   * - No
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
     - Result
   * - 1
     - The kit's models of fakeram_256x128, fakeram7_2048x39 and
       fakeram7_256x32 OR the write data into the word. A CLEAR that writes
       0x00 over 0x08 leaves 0x08, and March C- (w0, then r0) fails on 7
       macros.
     - serious
     - Own models of all five macro types with whole-word writes, used in RTL
       and netlist simulation.
     - slice bench CLEAR of a set bit; gate-level BIST run
     - The slice bench's directed CLEAR of a set bit passes on the whole-word
       models. ``make test-bist`` passes on the RTL and on the routed netlists
       of R4 and T5, and reports a stuck bit put into one macro model at its
       address.
   * - 2
     - A per-core in-flight flag held from issue to winner never drops while
       operations for core 0 issue every two cycles, so ID 100 pending at core
       0 is never delivered.
     - serious
     - Every winner of cycle 4 is used. Only an ID named by a younger CLEAR,
       PRIORITY or TAKE in flight is masked.
     - pipeline model; slice bench stream to one core with a pending winner
     - The slice bench stream to one core with a pending winner passes
       (``+test=directed``).
   * - 3
     - Activation leaves the pending bit set. Activated ID 5 stays the best of
       group 0, so ID 600 of another quarter goes ahead of pending ID 6 of
       better priority. An END before the late release activates ID 5 again,
       and a SET between acknowledge and release is lost.
     - serious
     - Activation is a TAKE that clears the bit and recomputes the group. The
       delivery queue entry masks the ID until the TAKE writes back.
       Acknowledge and END touch no SRAM, and a later SET pends again.
     - protocol and pipeline models, their counterexamples as slice bench
       tests
     - The protocol and pipeline models find no error. Their four
       counterexamples are directed tests (slice ``+test=merge`` and
       ``+test=collide``, top ``+test=retarget`` and ``+test=config_race``),
       and all pass. The cases of *Protocol models* 4.2 and 4.4 can only be
       judged within the settling windows at the ports.
   * - 4
     - CLEAR 5 and CLEAR 40 for core 3 share one pending word but lie in
       groups 0 and 1. One tree leaves ID 40 as the best of group 1, and it is
       delivered after its CLEAR.
     - serious
     - One pending write for the pair. The second group is recomputed in a
       follow-on slot from the merged word held in a register.
     - slice bench: back-to-back updates in two groups of one word, and in one
       group (merge in one cycle)
     - Slice ``+test=merge`` passes in both the one-group and the two-group
       case.
   * - 5
     - A delivered interrupt costs five u_config accesses. With messages at
       0.59 a cycle and lookups always first, write-backs never win, notify
       credits stop and an AHB-Lite read of pending state hangs.
     - serious
     - Write-backs and register accesses win one cycle in three while they
       wait. A queued ACTIVATED and ENDED pair of one ID cancels. The
       sustained rate of one interrupt in five cycles is stated, and msg_ready
       falls when the FIFO is full.
     - top bench storm at full message rate with acknowledges and a register
       read that must complete
     - Top ``+test=storm`` passes, and its PENDING read ends in 58 cycles.
   * - 6
     - A throughput figure that counted acknowledges read 500 per 1,000 cycles
       while updates ran at 250.
     - serious
     - The figure counts only updates accepted at the update port.
       Acknowledges take no slot, and a SET that can be delivered directly
       takes none. The limit that remains is row 14.
     - slice bench workload, FIGURE updates_per_kcycle at least 500
     - The slice workload gives 500 updates per 1,000 cycles, and
       ``+test=saturate`` gives 570.
   * - 7
     - fabric_rst_n alone resets the FIFO write pointer from 5 to 0 and the
       read side replays 11 stale entries. With main_rst_n alone msg_ready
       stays high into logic in reset. The first SET reads an unknown summary
       entry.
     - serious
     - Either reset clears both sides of the FIFO and of the handshake. An
       initialization sweep writes every SRAM after main reset, and the ports
       stay not ready until it ends.
     - slice and top bench reset runs (each reset alone, mid-traffic, in each
       cycle of a crossing, first access after reset); four-state simulation
     - The reset runs of the top bench and ``make test-xprop`` pass.
   * - 8
     - ID 100 pending at core 3 is retargeted to core 40 and then disabled.
       PRIORITY 127 reaches core 40 only, so core 3 still delivers a disabled
       interrupt.
     - serious
     - A retarget sends CLEAR with report to the old core. The top sends SET to
       the new core only if the bit was set.
     - top bench retarget of a pending interrupt followed by a disable
     - Top ``+test=retarget`` passes.
   * - 9
     - The active bit of ID 100 is read at t, a register write sets priority 5
       at t+1, and the write-back at t+2 restores priority 20. u_config and the
       mirrors disagree.
     - serious
     - Every u_config read-modify-write holds the port for two consecutive
       cycles. Register writes are read-modify-writes under the same rule.
     - top bench priority write in the cycle after an acknowledge of the same
       ID
     - Top ``+test=config_race`` passes.
   * - 10
     - Each private event is a read, a write and eight reads of u_private. A
       PRIVATE_SET reaches ACTIVATE in about 15 cycles, and a private event on
       every acknowledge limits a slice to one acknowledge in 20 cycles.
     - serious
     - PRIVATE_SET updates the private best by comparison. Only clears, TAKEs
       and configuration writes rebuild it, with the old best masked. Shared
       acknowledges and ENDs leave u_private alone.
     - slice bench private set-pending latency (at most 10 cycles) and
       acknowledges during a rebuild
     - Slice ``+test=private`` passes with a private latency of 8 cycles.
   * - 11
     - Cycle 2 of the slot (tree levels 3 to 5, entry replace, collar and hold
       buffers on the summary write data) is estimated at 1,270 ps at SS
       against 1,176 ps.
     - minor
     - Tree levels 1 to 3 in cycle 1 and 4 and 5 in cycle 2 (estimated 1,160
       and 1,010 ps). LVT cells on the loop where placed timing needs them.
     - placed timing at the slow corner; SRAM path slack report
     - Met at placement, with a slow-corner WNS of +43.0 ps (P6) and +53.2 ps
       on the derived outline (R3). Routed and signed off at +13.1 ps (R4).
       Every SRAM path with its collars has positive slack
       (``make slice-sram-paths``).
   * - 12
     - A retarget into another slice finds that slice's priority mirror stale,
       because PRIORITY went only to the slice of the target core.
     - serious
     - PRIORITY writes the mirror in all four slices. Only the slice of the
       target core recomputes.
     - top bench retarget run; slice bench PRIORITY without recompute
     - Top ``+test=retarget`` passes, including the retarget to another slice.
   * - 13
     - A wired line still high at END never interrupts again, because the line
       scan sends events only on changes.
     - serious
     - A level or edge trigger bit in CONFIG. ENDED of a level line still high
       sends SET again, and an edge line sends no CLEAR when it falls.
     - top bench wired-line run
     - Top ``+test=wired`` passes.
   * - 14
     - With all 16 cores backlogged and new SETs losing to the winners, updates
       and TAKEs alternate at 250 each per 1,000 cycles, against 500 required,
       sustained.
     - serious
     - None within 19 single-port SRAMs. Banking the loop memories by core
       would change the SRAM count that the requirements fix. The limit is
       stated in the *Specification*, section 9.2, and stays open in the
       README.
     - slice bench saturate run
     - Open, and kept as a listed miss. ``+test=backlog`` gives 250 updates
       per 1,000 cycles with every core backlogged, and ``+test=saturate``
       570 with every core busy in its samples. Of four update schemes
       within the 19 SRAMs modelled in M1, three reach at most 380. The
       fourth, a flop copy of each core's winner word (2,663 flops a
       slice), reaches 500 with no margin and only in the bench's order of
       winners, and needs a larger slice outline.
   * - 15
     - With IDs 1, 33 and 34 pending and 34 the winner, a TAKE of 34 between
       the two slots of a merged pair is undone by the held word, and 34 is
       delivered again.
     - serious
     - The follow-on slot issues directly after its first slot.
     - pipeline model; slice bench
     - The pipeline model shows the counterexample with a TAKE between the
       slots and no error with the follow-on directly after. Slice
       ``+test=merge`` passes.
   * - 16
     - After BIST every SRAM holds zeros, so a disabled interrupt reads
       priority 0 from u_mirror and is delivered. Traffic was not stopped
       during BIST.
     - serious
     - The initialization sweep runs whenever BIST ends. Traffic is held off
       from the start of BIST to the end of that sweep, and the BIST results
       are kept.
     - slice and top bench BIST runs
     - Slice ``+test=bist`` and top ``+test=bist`` pass.
   * - 17
     - The slice ports had no timing budgets, so a slice could sign off alone
       and fail flat timing.
     - serious
     - Budgets for every slice port, with the clock latency shared between the
       levels, in the slice's constraints and sign-off configuration, derived
       in *Port budgets*.
     - slice sign-off with budgets; flat timing across both levels
     - The slice signs off with its budgets (R4). Flat timing of T11 with R4
       (F8, ``make top-flat``, budgets counted from the top's registers as in
       sign-off) meets setup by 15.6 ps and hold by 33.4 ps (slow), 17.1 ps
       (typical) and 1.5 ps (fast) in every mode, and the top's registers are
       within 4.4 ps of the slices' at every corner. Earlier, F3 on T5 missed
       hold by 61.8 ps at the fast corner across the slice boundary.
