.. ============================================================================
.. protocol_models.rst : Murphi models of delivery protocol and slot pipeline
.. ============================================================================

=================================
otterburn-irqd: protocol models
=================================

Two Murphi models check the delivery protocol before and beside the RTL. The
message model (``proto/activation.m``) has the top, the slices and the core
clusters exchange messages over credit links, each slice step taken as one
atomic action. The pipeline model (``proto/pipeline.m``) follows one core of a
slice cycle by cycle through its two-cycle slots, with u_pending, u_mirror,
u_summary and the quarter-best and winner registers as tables. Both are checked
with rumur v2025.02.02 and run by ``make model``, outside CI.

1 Message model
===============

1.1 Contents
------------

The top holds the configuration entry of each ID (priority, enable, target),
its active bit, a level-sensitive wired line on ID 0 and message SETs for every
ID, the update fan-out with one credit counter per slice, the retarget register
and the notify collector with its write-back queue. A CONFIG write is made in
two steps, the table write and the launch of its updates, so that a lookup can
fall between them as the ports and registers contract allows. Each slice holds
its update queue, pending bits, one summary entry, its mirror, the running
priority, the delivery queue and the credit counters of its notify, transmit
and receive links. Each cluster takes ACTIVATEs in order, acknowledges with the
interrupt's priority as its running priority, and ends the latest one.

A message that the receiving state does not expect stops the run: a CLEARED
with no retarget waiting, an ENDED with no ACTIVATED before it, an ACKNOWLEDGE
that matches no queue entry, an ACTIVATE that does not lie above the core's
running priority, and a transfer without a credit.

1.2 Sizes
---------

The model is run in two configurations of the same file, because one
configuration holding both two cores and two IDs has more than 10\ :sup:`8`
states. Table 1.1 gives them.

=================== ============= ============== =======================================
Configuration       Cores, slices IDs            CONFIG writes
=================== ============= ============== =======================================
two cores           2, one each   1 (wired)      enable, target
two IDs             1             2 (wired, MSI) priority, enable
=================== ============= ============== =======================================

Every link carries one credit, the write-back queue has one entry, and
priorities are 0, 1 and 127 (disabled or idle). The delivery queue has one
entry with two cores and two entries with two IDs, where clusters nest two
activations.

1.3 Properties
--------------

The properties below are checked in every reachable state or at every
activation.

============================== ===================================================================
Property                       Check
============================== ===================================================================
ownership                      an ID is pending at one core at most
once per SET                   each ACTIVATE consumes a SET applied at that core since the last
                               activation and not cleared since
data                           the ACTIVATE carries the effective priority, unless an update of the
                               ID is still on its way to that slice (this also keeps a disabled ID
                               from delivery)
mirrors and summaries          with no update on its way, every slice's mirror holds the effective
                               priority and the summary the best pending entry
order                          ACTIVATED and ENDED of one core and ID alternate at the collector; the
                               active bit follows them while the ID is active once
level line                     while the line is high its ID is somewhere on its path (scan, links,
                               pending, queue, cluster, notifications)
deadlock                       from every state all links can drain and all credits return (rumur
                               liveness)
============================== ===================================================================

2 Pipeline model
================

2.1 Contents
------------

The core has one pending word with IDs 1 (group 0), 33 and 34 (group 1),
priorities 0 and 1 against an idle running priority, an update queue of two
entries and a delivery queue of one. ID 1 starts at priority 1, ID 33 at 1 and
ID 34 at 0. Each cycle the update port may take a SET of any ID, a CLEAR of
ID 1 or 33 or a PRIORITY of ID 33, and in a cycle without an update the cluster
may acknowledge or end.

A slot reads u_pending and u_mirror in cycle 0, writes the merged pending word
and the mirror entry and reads u_summary in cycle 1, replaces the summary
entries and writes the word in cycle 2, forms the quarter best in cycle 3 and
the winner in cycle 4. Read data is held in the slot's own registers. The
issue stage starts a slot every second cycle and no bypass is modelled. It
handles, in this order, a due follow-on slot, a direct SET (no slot), and then
a TAKE or an update, alternating while both wait. The two oldest updates always
merge, because they hit one word, and a pair that needs the tree in both groups
takes a follow-on slot that works from the merged word held in a register. An
ID named by a younger CLEAR, PRIORITY, TAKE or waiting follow-on is masked from
the winner.

2.2 Properties
--------------

A reference state is kept in port order at issue. The properties are listed
below.

============================== ===================================================================
Property                       Check
============================== ===================================================================
no double delivery             each activation finds its ID set in the reference, and clears it
no delivery after CLEAR        a CLEAR issued before an activation of its ID stops it
data                           the activation carries the configured priority unless a PRIORITY
                               of the ID is queued or in flight
no starvation                  a deliverable pending winner that no queued or in-flight update
                               names waits at most 15 cycles
quiet state                    with no update queued or in flight, u_pending equals the reference,
                               the mirror the configuration, each summary entry the best pending
                               entry, and the quarter best and the winner the best of the summary
============================== ===================================================================

3 Results
=========

Table 3.1 gives the runs of ``make model`` (4 threads, state packing off).
Rumur's own time includes the liveness proof of the message model.

=============================== ============ ======== ========================================
Run                             States       Time     Result
=============================== ============ ======== ========================================
pipeline                        28,047,024   121 s    no error (151 s on a loaded machine)
activation, two cores           350,276      8 s      no error
activation, two IDs             5,927,840    120 s    no error (159 s on a loaded machine)
pipeline_take_between           19,549,597   80 s     double delivery (finding 4.1)
pipeline_direct_vs_winner       3,847,389    10 s     pending bit left set (finding 4.2)
activation_no_retarget_wait     859          0 s      pending at two cores (finding 4.3)
activation_no_priority_wait     8,293        0 s      delivered twice for one SET (finding 4.4)
=============================== ============ ======== ========================================

A bound of 14 cycles in the starvation check fails and 15 passes, so the
longest wait of a deliverable winner in the model is 15 cycles. A counterexample
run keeps one rule of the plan switched off through a constant and must stop
on its property. The generated C, binaries and logs are kept in build/model/.

4 Counterexamples
=================

4.1 TAKE between the two slots of a merged pair
-----------------------------------------------

With FOLLOW_ON_DIRECT false a TAKE may issue between the first slot of a
merged pair and its follow-on. ID 34 is pending and the winner, and CLEAR 1
and CLEAR 33 merge. TAKE 34 clears the bit and empties group 1, and the
follow-on then rebuilds group 1 from the held merged word, in which 34 is
still set, and writes 34 back into u_summary. After the acknowledge and END,
ID 34 is delivered again with its bit clear. The follow-on therefore issues
two cycles after the first slot, with no TAKE or other slot between them.

4.2 Direct SET against a masked winner
--------------------------------------

With DIRECT_VS_QUARTER false a direct SET is compared with the winner
register. IDs 1 and 33 are pending, and the cycle-4 winner has ID 1 masked by
a younger CLEAR 1, so the register is empty while 33 is pending. A second
SET 33 then beats the empty winner, the running priority and everything in
flight (a CLEAR carries no priority), and is delivered directly while its bit
stays set, so a later TAKE delivers 33 again. A direct SET is therefore compared
with the quarter bests, which masking does not empty.

4.3 Lookup during a retarget
----------------------------

With WAIT_RETARGET false a message for an ID that is being retargeted is looked
up after the table write and sent to the new core while the old core still
holds a SET of it in its queue. The ID then pends at both cores. Lookups of the
ID wait from the table write until the old core's CLEARED has arrived and, if
it reported the bit set, the SET to the new core has been sent.

4.4 Lookup between a CONFIG write and its PRIORITY
--------------------------------------------------

With WAIT_PRIORITY false the slice sees SET 0 at 127, PRIORITY 0 at 127, SET 0
at 1, PRIORITY 0 at 1, because each lookup read the new entry before the
write's PRIORITY was sent. The second SET beats the pending, disabled entry and
is delivered directly while the bit stays set. After the PRIORITY, the
acknowledge and the END, the pending entry is delivered too: two ACTIVATEs for
two SETs with no activation between them. A lookup that reads an entry whose
write has not yet sent its updates waits until they are sent.

5 Rules decided for the specification
=====================================

The models need the rules below. Each is a rule of the specification and has
a bench scenario.

1. The follow-on slot of a merged pair issues two cycles after its first slot,
   and no TAKE or other slot issues between them. In the cycle in which it is
   due, no direct SET is taken either.
2. A SET is delivered directly only when it beats the quarter best of its
   quarter (masked entries included), the private best, the running priority,
   every delivery queue entry and every SET or PRIORITY in flight for that
   core. Only the oldest queued update can be delivered directly, and never as
   part of a merged pair.
3. The winner register holds the best candidate. Its comparison with the
   running priority and the delivery queue is made at issue in every cycle, so
   that an END with no update traffic still leads to a TAKE.
4. Both IDs of a merged CLEAR or PRIORITY pair are masked from the first slot's
   issue until cycle 4 of the follow-on. The follow-on neither reads nor writes
   u_pending. A PRIORITY of the second group writes its mirror word in the
   follow-on slot.
5. The issue stage's priority bit changes only in cycles in which both a TAKE
   and an update wait, and a follow-on does not count as an update turn.
6. An ID is held in a core's delivery queue once at most. A SET of an ID that
   is in the queue pends, even when its priority now beats the entry.
7. From the table write of a retarget until CLEARED has come back and the SET
   to the new core (if any) has been sent, every lookup of that ID waits.
8. A lookup that reads a CONFIG entry whose write has not yet sent its
   PRIORITY waits until it has been sent. A lookup thus uses the old entry with
   its update first, or the new entry with its update after the write's.
9. A PRIORITY is one launch to all four slices and waits for an update credit
   of every slice. Only the slice of the target core recomputes.
10. A CLEAR with report waits in the update queue for a notify credit, and an
    ACKNOWLEDGE or END waits in the receive buffer for one. The collector takes
    an ENDED without write-back room when it cancels a queued ACTIVATED.
11. An ACTIVATED and ENDED of one ID cancel whatever core sent them. The active
    bit is exact only while the ID is active once, because an ID can be
    active twice (nested after its priority was raised, or at two cores after
    a retarget), and one bit cannot count it.

6 What the models leave out
===========================

The message model takes each slice step as one atomic action, so the
settling windows of the contract shrink to the updates still on their way. It
has no private interrupts, READ, BIST, resets, group bit or transmit
arbitration, and no CONFIG write that changes two fields at once. The two
configurations leave out two IDs at two cores together, retargets with two
IDs, and priority writes with two cores (rule 6 and the nested same-ID case
are reached only in the two-ID configuration).

The pipeline model has one core, one quarter and no private best. The merge
stage and the issue stage are one stage, so the merge register's cycle is not
counted. Transmit credits, the 8-cycle running-priority window and the
32-cycle settling window are not modelled, so the issue latency of an update
is not measured. To finish within five minutes it leaves out CLEAR of ID 34,
PRIORITY of IDs 1 and 34, and an acknowledge or END in a cycle that takes an
update. It lets a PRIORITY merge with another update, which the RTL does not
do, and it does not model the mirror write of a SET.
