.. ============================================================================
.. r7_t14_release.rst : record of the third release run from a clean checkout
.. ============================================================================

=====================================================================
otterburn-irqd: make signoff from a clean checkout (R7, T14)
=====================================================================

1 Set-up
========

The run is ``make -j3 -k signoff`` on a clean clone of commit da33f1b, with
build/ a link to an empty folder outside the checkout, on a machine whose
build cache held nothing of the earlier runs. Commit da33f1b changes nothing
that ``make signoff`` builds or judges against 2e1bb19 (the second release
run, record R6 and T13): only the README and the records. Every flow stage
ran alone at the thread count pinned in its rules, and both sign-off runs
take ``-j 6``. The design inputs are those of commit 0a85379. It started at
01:53 and had the whole machine (15 cores, 47 GB) but for one CI trial of
11 minutes during the slice's synthesis and placement, and the slice's
parasitics run and hand-off (section 2) during the top's clock tree and
global route.

2 Slice (R7)
============

Stage times (s): yosys 106, synth 21, floorplan 77, global placement 246,
placement 118, clock tree 73, global route 314, detailed route 4,368, ECO
90, fill 20, final 190; 1 h 34 min in all.

The final database, netlist, DEF and views are bit for bit R6's (sha1 as in
record R6 and T13)::

    c36f176aa411b8ef74aeb1388dbbf1f6de23f757  6_final.odb
    a1e6e9f48fb74afc1ab48ca713350c56ef757c6f  6_final.v
    c0a50c5f54ad91eab1acc07ca1a742bf6664523c  6_final.def
    2c8084dee8142b1a98d43b50b169b27d6d737009  views/irqd_slice.lef
    c826b3e6c53b354145795f74190b6a4ad6590546  views/irqd_slice_slow.lib
    e9e36f9478b34715fc3c819d0953362296bb2251  views/irqd_slice_typical.lib
    0845ac612c2ad95ee6b943d5209a3733e627f4be  views/irqd_slice_fast.lib

The latency file reads 279.9, 206.4 and 162.6 ps (slow, typical, fast), as
in R4 to R6.

The slice's sign-off (about 14 minutes, beside the top's first stages) ends as
R4's to R6's last runs did::

    SIGNOFF OPEN irqd_slice (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +13.1 ps and hold +7.5 ps; clock latency 317.6 ps and skew 49.4 ps;
drop 0.30% (2.1 mV); 28.68 mW; 39,171 placed cells; DRC 0, LVS pass; the
record check finds every main figure within 2% of runs/signoff.csv (24 of
24). The open checks are the listed backlog miss (bench 14 of 15: 250
updates per 1,000 cycles, 500 required; record M1) and the three checks
that need every bench run to pass.

``signoff run signoff/irqd_slice.toml --only parasitics`` in a folder of
its own took 3 min 48 s and wrote the netlist, the database and the three
SPEF files that the hand-off reads. The three SPEF files are one file: the
kit has one set of extraction rules, so sign-off's corners differ in the
cells' Liberty and the derates, not in the parasitics. ``make handoff-slice
HANDOFF_DRAFT=1`` then wrote the slice's 14 views in 3 min 32 s (manifest:
run irqd_slice, verdict OPEN, commit da33f1b, draft).

3 Top (T14)
===========

Stage times (s): synth 86, floorplan 75, global placement 333, placement
93, clock tree 230, global route 540, detailed route 3,264, ECO 5,063
(clock tuning, slew repair and its detailed route), top-hold 3,093
(register window plan, slice-pin hold buffers and one detailed route), Vt
100, fill 80, final 407; 3 h 43 min in all, from 03:29 to 07:12. The detailed
route and the ECO stage took 28% and 21% longer than T13's at the same
thread counts, while the slice's detailed route took 6% less than R6's.

The databases are T13's bit for bit::

    c534324ba97a88a1ef0627980f18294ea1626c33  1_synth.odb
    c9dfae0a283f2a7daf1a6228966c2a1245320e0d  5_2_eco.odb
    4cbb1206e544d8e23931a015303c61e605a6909a  5_2_hold.odb
    64026aa87416fe755f3143076cf80275cc3d70b1  6_final.odb
    416d12518a458671f37555595a486559b5e1bc93  6_final.v
    fb4db9e730b5864805c37e5478b87e78e4224da8  6_final.def

The flow's final report gives T11's to T13's figures: setup +90.3 ps
(slow), hold +5.3 ps (fast) and +36.2 ps (slow).
The ECO stage's report reads setup +90.4 ps, hold +5.3 ps (fast) and 36
slew and capacitance misses, which the Vt stage mends, as in T13. The
register window plan of top-hold is T11's: the routed window of -17.5,
-22.9 and -26.8 ps (slow, typical, fast), seven Vt swaps and three delay
buffers, +2.4, -0.3 and -1.6 ps on the timer after them.

4 What the run leaves open
==========================

The top's final database was written at 07:12, about half an hour before
this record was committed. ``make top-sram-paths`` then found 15 pin
groups and no miss, as on T12 and T13. The netlist tests began beside
it: ``make test-slice-drop-case`` passed ("slice_drop case: PASS"), and
``make test-scan`` ended as in R5 to R6 and T12 to T13: "SCAN PASS" at both
levels, the slice's 8 chains of 584 flops and the top's 40 chains (32 of
588 through the slices, 7 of 496 to 497 and 1 of 463, on fabric_clk), and
the bad-input copy with one scan input tied low fails on chain 3 ("SCAN
FAIL: 1 of 8 chains"). ``make test-bist`` had passed on RTL, without
faults and with the 19 faults, and was building the netlists' simulator
when this record was committed; the four-state and latency runs had not
started. The top's sign-off (about 3 h 7 min), flat
timing, the drop check under the slices and the top's hand-off views have
not run on this build. A sign-off run with ``--only parasitics``, for the
hand-off, was started at 07:13 and had not ended either; make's own whole
sign-off of the top then stopped at once ("SIGNOFF ERROR: another run is
using .../build/signoff/irqd"); a whole run could not have ended in time.
The slice's hand-off views were written from R7 in this build
(section 2).

The machine's memory in use peaked at 29.1 GB (sampled each minute).
