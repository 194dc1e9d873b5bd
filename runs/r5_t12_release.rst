.. ============================================================================
.. r5_t12_release.rst : record of the release run from a clean checkout
.. ============================================================================

=====================================================================
otterburn-irqd: make signoff from a clean checkout (R5, T12)
=====================================================================

1 Set-up
========

The run is ``make signoff`` on a clean clone of commit 4769736, with build/
a link to an empty folder outside the checkout, four threads for every flow
stage and eight for the top's detailed routes (the committed defaults).
Commits after 4769736, up to the one of this record, change nothing that
``make signoff`` builds or judges: ``git diff --stat 4769736`` lists the
README, the integration notes, the records, the top picture and the scripts
that draw it (flow/lib/placement_boxes.py, flow/lib/save_image.py and the
top-image-final rule in flow/irqd/rules.mk).

It ran in two parts on one machine. The first, ``make signoff``, built the
slice's synthesis to global route and was ended in the slice's detailed
route when the working session stopped. The second took the same checkout
and build folder on: make's stamps are content hashes, so the finished
stages stood and the slice's detailed route began again from global route.
In the second part the recipe commands of ``make signoff`` ran in its order,
by a driver script outside the repository, with one change of scheduling:
the slice's sign-off ran beside the top's flow, since both need only the
slice's views. The scripts that read no sign-off folder (four-state, latency,
scan, BIST and the drop check's bad-input case) ran beside the top's
sign-off. Whether a run resumed so counts as one from a clean checkout is
for the block owner to judge.

2 Slice (R5)
============

Stage times (s): yosys 106, synth 13, floorplan 54, global placement 213,
placement 102, clock tree 70, global route 280, detailed route 4,242, ECO
80, fill 15, final 160; peak memory 14.6 GB. The final database
(6_final.odb) is bit for bit R4's, and so are the views (LEF, Liberty at
slow, typical and fast, latency file); only the GDS differs, in its time
stamps.

The slice's sign-off (``signoff run signoff/irqd_slice.toml -j 6``, 10
minutes) ends as R4's last full run did::

    SIGNOFF OPEN irqd_slice (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

with setup +13.1 ps and hold +7.5 ps. The open checks are the listed
backlog miss (250 updates per 1,000 cycles, 500 required; record M1) and
the three checks that need every bench run to pass.

3 Top (T12)
===========

Stage times (s): synth 69, floorplan 72, global placement 297, placement
78, clock tree 174, global route 411, detailed route 2,515, ECO 3,548
(clock tuning, slew repair and its detailed route), top-hold 2,200 (register
window plan, slice-pin hold buffers and one detailed route), Vt 71, fill 55,
final 291; 2 h 43 min in all, peak memory 25.6 GB.

Every database from synthesis on is bit for bit the one of T10 and T11
(sha1 of 1_synth.odb to 5_2_eco.odb equal to T10's; 5_2_hold.odb,
5_2_vt.odb, 6_final.odb, 6_final.v and 6_final.def equal to T11's). The
register window plan is T11's: seven swaps and three delay buffers. The
flow's final report gives T11's figures: 29,562 cells of its own, 3,882.8
um2, setup +90.3 ps (slow), hold +5.3 ps (fast) and +36.2 ps (slow); the
top SRAM path check finds 15 pin groups and no miss.

4 Scripts beside the top's sign-off
===================================

``make -k test-slice-drop-case test-scan test-bist test-xprop test-latency``
on the release build took 13 minutes, and every part ended as it must:

- test-slice-drop-case: the small grid passes at 1 mW and fails at 200 mW
  ("slice_drop case: PASS");
- test-scan: the slice's 8 chains of 584 flops and the top's 40 chains
  (32 of 588 through the slices, 7 of 496 to 497, 1 of 463) shift through
  ("SCAN PASS" at both levels); the bad-input copy with one scan input tied
  low fails on chain 3 ("SCAN FAIL: 1 of 8 chains");
- test-bist: RTL and final netlists pass fault-free, and with a stuck bit
  in each of the 19 macros every result read over AHB-Lite and the test port
  matches ("BIST PASS"); the two bad-input runs fail (a wrong expected
  address, 1 mismatch; a fault put into a macro that is expected to pass, 2
  mismatches);
- test-xprop: no unknown control output in 2,826 main cycles;
- test-latency: message to slice port 7 cycles (limit 8).

``make handoff-slice HANDOFF_DRAFT=1`` wrote the slice's 14 views from R5 in
3 minutes (manifest: run irqd_slice, verdict OPEN, commit 4769736, DRAFT).

5 Still to run
==============

The top's sign-off (``signoff run signoff/irqd.toml -j 6``, 3 h 7 min for
T11) began at 18:53 and was ended, unfinished, by the end of the working
session; its partial log counts for nothing. Flat timing (``make
top-flat``) and the drop check under the slices (``make top-slice-drop``)
read its folder and follow it, and so does the top's hand-off. Until they
have run, the release run has not reproduced the README's top sign-off
figures, and release 1.0 is not made.
