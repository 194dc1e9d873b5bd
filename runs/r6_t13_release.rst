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
