.. ============================================================================
.. r6_t13_release.rst : record of the second release run from a clean checkout
.. ============================================================================

=====================================================================
otterburn-irqd: make signoff from a clean checkout (R6, T13)
=====================================================================

1 Set-up
========

The run is ``make -j3 -k signoff`` on a clean clone of commit 2e1bb19, with
build/ a link to an empty folder outside the checkout, on a machine whose
build cache held nothing of the earlier runs. Commit 2e1bb19 changes only
the scheduling of ``make signoff`` against 4769736 (the first release run,
record R5 and T12): the slice's sign-off runs beside the top's flow, the
netlist tests beside the top's sign-off, each flow stage still alone at the
thread count pinned in its rules (four, and eight for the top's detailed
routes and its top-hold stage), and both sign-off runs take ``-j 6``. No
driver script was used. The design inputs are those of commit 0a85379.

Since the earlier builds were gone, bit-for-bit comparison with R4 and T11
was not possible; the figures below are compared with theirs, and the sha1
of each final database is given for the next run to compare with.

2 Slice (R6)
============

Stage times (s): yosys 122, synth 19, floorplan 77, global placement 218,
placement 104, clock tree 63, global route 288, detailed route 4,633, ECO
99, fill 22, final 209; 1 h 37 min in all.

The flow's final report gives R4's figures: 40,879 cells with fillers
(39,171 placed by sign-off's count), 5,285.8 um2, setup +13.1 ps, hold
+8.4 ps (fast) and +19.1 ps (slow). The latency file reads R4's 279.9,
206.4 and 162.6 ps.

sha1 of the results::

    c36f176aa411b8ef74aeb1388dbbf1f6de23f757  6_final.odb
    a1e6e9f48fb74afc1ab48ca713350c56ef757c6f  6_final.v
    c0a50c5f54ad91eab1acc07ca1a742bf6664523c  6_final.def
    2c8084dee8142b1a98d43b50b169b27d6d737009  views/irqd_slice.lef
    c826b3e6c53b354145795f74190b6a4ad6590546  views/irqd_slice_slow.lib
    e9e36f9478b34715fc3c819d0953362296bb2251  views/irqd_slice_typical.lib
    0845ac612c2ad95ee6b943d5209a3733e627f4be  views/irqd_slice_fast.lib

The slice's sign-off (12 min 35 s, beside the top's flow) ends as R4's and
R5's last runs did::

    SIGNOFF OPEN irqd_slice (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +13.1 ps (slow) and hold +7.5 ps (fast) in func, shift and bist;
clock latency 317.6 ps and skew 49.4 ps at slow; drop 0.30% (2.1 mV);
28.68 mW; DRC 0, LVS pass; its record check finds every main figure within
2% of runs/signoff.csv (24 of 24). The open checks are the listed backlog
miss (250 updates per 1,000 cycles, 500 required; record M1) and the three
checks that need every bench run to pass.

3 Top (T13)
===========

Stage times (s): synth 88, floorplan 82, global placement 363, placement
98, clock tree 210, global route 529, detailed route 2,542, ECO 4,191
(clock tuning, slew repair and its detailed route), top-hold 2,321 (register
window plan, slice-pin hold buffers and one detailed route), Vt 78, fill 60,
final 301; 3 h 1 min in all, the slice's sign-off beside its first stages.
The machine's memory in use peaked at 29.2 GB (sampled each minute).

The flow's final report gives T11's and T12's figures: 29,562 cells of its
own, 3,882.8 um2, setup +90.3 ps (slow), hold +5.3 ps (fast) and +36.2 ps
(slow). The register window plan is T11's: the routed window of -17.5,
-22.9 and -26.8 ps (slow, typical, fast), seven swaps and three delay
buffers, +2.4, -0.3 and -1.6 ps on the timer after them. ``make
top-sram-paths`` finds 15 pin groups and no miss, with u_config's setup at
+168.7 ps (slow), as in T12.

sha1 of the results::

    c534324ba97a88a1ef0627980f18294ea1626c33  1_synth.odb
    c9dfae0a283f2a7daf1a6228966c2a1245320e0d  5_2_eco.odb
    4cbb1206e544d8e23931a015303c61e605a6909a  5_2_hold.odb
    64026aa87416fe755f3143076cf80275cc3d70b1  6_final.odb
    416d12518a458671f37555595a486559b5e1bc93  6_final.v
    fb4db9e730b5864805c37e5478b87e78e4224da8  6_final.def

4 Scripts beside the top's sign-off
===================================

``make -j1 test-slice-drop-case test-scan test-bist test-xprop test-latency``
(the signoff-tests part of ``make -j3 signoff``) ran beside the top's
sign-off from 00:40 and ended at 01:00, every part as in R5 and T12:

- test-slice-drop-case: "slice_drop case: PASS", the 200 mW grid failing;
- test-scan: "SCAN PASS" at both levels (the slice's 8 chains of 584, the
  top's 40 chains, 7 of them 496 to 497 flops long and one 463), and the
  bad-input copy with flop 100 of scan_in[3] tied low ends in "SCAN FAIL: 1
  of 8 chains";
- test-bist: RTL and final netlists "BIST PASS" fault-free and with a stuck
  bit in each of the 19 macros; the two bad-input runs end in "BIST FAIL: 1
  mismatches" and "BIST FAIL: 2 mismatches";
- test-xprop: no unknown control output in 2,826 main cycles;
- test-latency: message to slice port 7 cycles (limit 8).

5 The top's sign-off, unfinished
================================

``signoff run signoff/irqd.toml -j 6`` began at 00:40, after the top's SRAM
path check, and was still running when this record was written; the stop of
the working session ends it, so it has made no sign-off figure. In its first
38 minutes it had passed lock, size, design, equiv, structure, bench (16 of
16), coverage, gatesim (24 of 24), rtl, mutants and crossings; what it prints
before its end counts for nothing. For most of that time one core was busy
(the sign-off process itself at 23 GB, then a one-thread power analysis),
so more cores would not shorten it much; T11's whole run took 3 h 7 min.

6 What the run leaves open
==========================

The top's sign-off, flat timing (``make top-flat``), the drop check under
the slices (``make top-slice-drop``) and the top's hand-off views have not
run on this build. Where the build survives, ``make -j3 -k signoff`` in the
same checkout goes on from its stamps: the flows stand, the slice's sign-off
and the netlist tests run again, and the top's sign-off runs whole (about
3 h 15 min in all).
