.. ============================================================================
.. r4_slice_eco.rst : slice setup met by Vt swaps on the routed database
.. ============================================================================

====================================
R4: slice setup met by a Vt-swap ECO
====================================

R3 missed setup by 45.0 ps after routing, on the direct-delivery entries and
the bank clock-gate enables, because the capture clock arrived 43 ps earlier
with extracted parasitics than global route had estimated. R4 is R3's routed
database with an ECO stage (``make slice-eco``) and the stages after it run
again. All runs used four threads.

1 First two attempts
====================

The ECO stage opened an incremental global route and then let the resizer
swap Vt. Seven swaps met setup, but the incremental route takes the wires off
every net on a changed cell, so these nets had to be routed again. The
detailed router stopped on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_private_engine.word_pending\[15\]$_SDFFE_PP0P_/SE does not have access point

The stage now takes that pin's net off and routes again. The second pass got
through, but the router then ran 64 iterations at 131 violations (90 metal
spacing, 24 shorts, many against VDD and VSS) without clearing them, after
46 minutes. That database was dropped.

Without the incremental route, the resizer's first swap crashed in the
global router's callback (``grt::GRouteDbCbk::instItermsDirty`` from
``odb::dbInst::swapMaster``, signal 11).

2 Fix
=====

The kit's three Vt flavours of a cell differ only in their implant layers
(the LEF macros were compared). A swapped cell therefore keeps its wires,
and no new route is needed. The ECO stage still lets the resizer choose the
swaps in a session with the incremental route open. When the swaps alone
meet timing, they are made again on a second copy of the routed database
that is read apart from the tools, and that copy is the stage's result. The
list of swaps is written to ``eco_swaps.rpt``. The setup margin of the ECO was
raised from 5 to 10 ps.

Seven cells were swapped to SLVT: four logic gates and three placement
buffers.

3 Results
=========

Table 3.1 compares R3 and R4, both from the flow's final report.

=========================== ========== ==========
Figure                      R3         R4
=========================== ========== ==========
Setup WNS, slow (ps)        -45.0      +13.1
Setup TNS, slow (ns)        -0.74      0.0
Hold WNS, fast (ps)         +8.4       +8.4
Cell area (um2)             5,285.8    5,285.8
=========================== ========== ==========

The first full sign-off run on R4 (with ``--record``) failed only because the
three pending rows of the R3 misses (setup in the func and bist modes, and
the record) had nothing left under them. With the rows removed, the second
full run ended as follows, with setup +13.1 ps and hold +7.5 ps::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  lvs          7 of 7 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  crossings    4 of 4 items passed, 318 s
    PASS  power        3 of 3 items passed, 501 s
    PASS  parasitics   3 of 3 items passed, 525 s
    PASS  electrical   19 of 19 items passed, 526 s
    PASS  slack        54 of 54 items passed, 526 s
    PASS  corners      14 of 14 items passed, 526 s
    PASS  coverage     3 of 3 items passed, 555 s
    PASS  routing      5 of 5 items passed, 598 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  macros       15 of 15 items passed, 664 s
    PASS  bench        14 of 14 items passed, 670 s
    PASS  exceptions   3 of 3 items passed, 765 s
    PASS  constrained  26 of 26 items passed, 765 s
    PASS  clocks       15 of 15 items passed, 765 s
    PASS  sdc          29 of 29 items passed, 765 s
    PASS  gatesim      22 of 22 items passed, 798 s
    PASS  rtl          6 of 6 items passed, 834 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  mutants      2 of 2 items passed, 960 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS irqd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The in-session retry after DRT-1231 stays in the ECO script for stages that need new cells, but it has
only been seen to end with the 131 violations above.
