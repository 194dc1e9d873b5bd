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
none, and the test or run that covers it. The result column is filled in as
the runs are made.

=== ================================================ ======== ================================================ ================================ ============
No  Failing case                                     Severity Fix, or the reason for none                      Covered by                       Result
=== ================================================ ======== ================================================ ================================ ============
1   The kit's models of fakeram_256x128,             serious  Own models of all five macro types with          slice bench CLEAR of a set bit;  not yet run
    fakeram7_2048x39 and fakeram7_256x32 OR the               whole-word writes, used in RTL and netlist       gate-level BIST run
    write data into the word. A CLEAR that writes             simulation.
    0x00 over 0x08 leaves 0x08, and March C- (w0,
    then r0) fails on 7 macros.
2   A per-core in-flight flag held from issue to     serious  Every winner of cycle 4 is used. Only an ID      pipeline model; slice bench      not yet run
    winner never drops while operations for core 0            named by a younger CLEAR, PRIORITY or TAKE in    stream to one core with a
    issue every two cycles, so ID 100 pending at              flight is masked.                                pending winner
    core 0 is never delivered.
3   Activation leaves the pending bit set. Activated serious  Activation is a TAKE that clears the bit and     protocol and pipeline models,    not yet run
    ID 5 stays the best of group 0, so ID 600 of              recomputes the group. The delivery queue entry   their counterexamples as slice
    another quarter goes ahead of pending ID 6 of             masks the ID until the TAKE writes back.         bench tests
    better priority. An END before the late release           Acknowledge and END touch no SRAM, and a later
    activates ID 5 again, and a SET between                   SET pends again.
    acknowledge and release is lost.
4   CLEAR 5 and CLEAR 40 for core 3 share one        serious  One pending write for the pair. The second group slice bench: back-to-back        not yet run
    pending word but lie in groups 0 and 1. One tree          is recomputed in a follow-on slot from the       updates in two groups of one
    leaves ID 40 as the best of group 1, and it is            merged word held in a register.                  word, and in one group (merge in
    delivered after its CLEAR.                                                                                 one cycle)
5   A delivered interrupt costs five u_config        serious  Write-backs and register accesses win one cycle  top bench storm at full message  not yet run
    accesses. With messages at 0.59 a cycle and               in three while they wait. A queued ACTIVATED and rate with acknowledges and a
    lookups always first, write-backs never win,              ENDED pair of one ID cancels. The sustained rate register read that must complete
    notify credits stop and an AHB-Lite read of               of one interrupt in five cycles is stated, and
    pending state hangs.                                      msg_ready falls when the FIFO is full.
6   A throughput figure that counted acknowledges    serious  The figure counts only updates accepted at the   slice bench workload, FIGURE     not yet run
    read 500 per 1,000 cycles while updates ran at            update port. Acknowledges take no slot, and a    updates_per_kcycle at least 500
    250.                                                      SET that can be delivered directly takes none.
                                                              The limit that remains is row 14.
7   fabric_rst_n alone resets the FIFO write pointer serious  Either reset clears both sides of the FIFO and   slice and top bench reset runs   not yet run
    from 5 to 0 and the read side replays 11 stale            of the handshake. An initialization sweep writes (each reset alone, mid-traffic,
    entries. With main_rst_n alone msg_ready stays            every SRAM after main reset, and the ports stay  in each cycle of a crossing,
    high into logic in reset. The first SET reads an          not ready until it ends.                         first access after reset);
    unknown summary entry.                                                                                     four-state simulation
8   ID 100 pending at core 3 is retargeted to core   serious  A retarget sends CLEAR with report to the old    top bench retarget of a pending  not yet run
    40 and then disabled. PRIORITY 127 reaches core           core. The top sends SET to the new core only if  interrupt followed by a disable
    40 only, so core 3 still delivers a disabled              the bit was set.
    interrupt.
9   The active bit of ID 100 is read at t, a         serious  Every u_config read-modify-write holds the port  top bench priority write in the  not yet run
    register write sets priority 5 at t+1, and the            for two consecutive cycles. Register writes are  cycle after an acknowledge of
    write-back at t+2 restores priority 20. u_config          read-modify-writes under the same rule.          the same ID
    and the mirrors disagree.
10  Each private event is a read, a write and eight  serious  PRIVATE_SET updates the private best by          slice bench private set-pending  not yet run
    reads of u_private. A PRIVATE_SET reaches                 comparison. Only clears, TAKEs and configuration latency (at most 10 cycles) and
    ACTIVATE in about 15 cycles, and a private event          writes rebuild it, with the old best masked.     acknowledges during a rebuild
    on every acknowledge limits a slice to one                Shared acknowledges and ENDs leave u_private
    acknowledge in 20 cycles.                                 alone.
11  Cycle 2 of the slot (tree levels 3 to 5, entry   minor    Tree levels 1 to 3 in cycle 1 and 4 and 5 in     placed timing at the slow        not yet run
    replace, collar and hold buffers on the summary           cycle 2 (estimated 1,160 and 1,010 ps). LVT      corner; SRAM path slack report
    write data) is estimated at 1,270 ps at SS                cells on the loop where placed timing needs
    against 1,176 ps.                                         them.
12  A retarget into another slice finds that slice's serious  PRIORITY writes the mirror in all four slices.   top bench retarget run; slice    not yet run
    priority mirror stale, because PRIORITY went              Only the slice of the target core recomputes.    bench PRIORITY without recompute
    only to the slice of the target core.
13  A wired line still high at END never interrupts  serious  A level or edge trigger bit in CONFIG. ENDED of  top bench wired-line run         not yet run
    again, because the line scan sends events only            a level line still high sends SET again, and an
    on changes.                                               edge line sends no CLEAR when it falls.
14  With all 16 cores backlogged and new SETs losing serious  None within 19 single-port SRAMs. Banking the    slice bench saturate run         not yet run
    to the winners, updates and TAKEs alternate at            loop memories by core would change the SRAM
    250 each per 1,000 cycles, against 500 required,          count that the requirements fix. The limit is
    sustained.                                                stated in the *Specification*, section 9.2, and
                                                              stays open in the README.
15  With IDs 1, 33 and 34 pending and 34 the winner, serious  The follow-on slot issues directly after its     pipeline model; slice bench      not yet run
    a TAKE of 34 between the two slots of a merged            first slot.
    pair is undone by the held word, and 34 is
    delivered again.
16  After BIST every SRAM holds zeros, so a disabled serious  The initialization sweep runs whenever BIST      slice and top bench BIST runs    not yet run
    interrupt reads priority 0 from u_mirror and is           ends. Traffic is held off from the start of BIST
    delivered. Traffic was not stopped during BIST.           to the end of that sweep, and the BIST results
                                                              are kept.
17  The slice ports had no timing budgets, so a      serious  Budgets for every slice port, with the clock     slice sign-off with budgets;     not yet run
    slice could sign off alone and fail flat timing.          latency shared between the levels, in the        flat timing across both levels
                                                              slice's constraints and sign-off configuration,
                                                              derived in *Port budgets*.
=== ================================================ ======== ================================================ ================================ ============

2 Results so far
================

The result column above reads "not yet run" for every row. Table 2.1 gives
what has been run since, on the frozen RTL unless a row says otherwise. The
runs are named in the run table of ``runs/``.

=== ===================================================================================
No  Result
=== ===================================================================================
1   slice bench directed CLEAR of a set bit passes on the whole-word models;
    ``make test-bist`` passes on the RTL and on the routed netlists of R4 and
    T5, and finds a stuck bit put into one macro model at its address
2   slice bench stream to one core with a pending winner passes (``+test=directed``)
3   protocol and pipeline models find no error; their four counterexamples are
    directed tests (slice ``+test=merge`` and ``+test=collide``, top
    ``+test=retarget`` and ``+test=config_race``), and all pass; the 4.2 and 4.4
    cases can only be judged within the settling windows at the ports
4   slice bench ``+test=merge`` passes both the one-group and the two-group cases
5   top bench ``+test=storm`` passes, with the PENDING read ending in 58 cycles
6   slice workload gives 500 updates per 1,000 cycles; ``+test=saturate`` gives 570
7   top bench reset runs and ``make test-xprop`` pass
8   top bench ``+test=retarget`` passes
9   top bench ``+test=config_race`` passes
10  slice bench ``+test=private`` passes, with a private latency of 8 cycles
11  met at placement: slice slow-corner WNS +43.0 ps (run P6) and +53.2 ps on the
    derived outline (R3); routed and signed off at +13.1 ps (R4). The SRAM
    paths with their collars all have positive slack (``make slice-sram-paths``)
12  top bench ``+test=retarget`` (retarget to another slice) passes
13  top bench ``+test=wired`` passes
14  still open: ``+test=saturate`` measures 570 updates per 1,000 cycles with every
    core busy in its samples; the backlogged case with new SETs losing to every
    winner is not yet a separate run
15  pipeline model shows the counterexample with a TAKE between the slots and no
    error with the follow-on directly after; slice bench ``+test=merge`` passes
16  slice bench ``+test=bist`` and top bench ``+test=bist`` pass
17  budgets are in the slice constraints and configuration, and the slice
    signs off with them (R4). Flat timing of T5 with R4 (``make top-flat``)
    gives setup +15.0 ps and hold -3.7 ps at the slow corner, and hold -38.0 ps
    at the fast corner, all on paths across the slice boundary; flat timing counts the
    slices' registers in the port budgets' reference, which the top's own
    timing with the slice views does not
=== ===================================================================================
