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

The sign-off run on R4 is given in the run table. The in-session retry after
DRT-1231 stays in the ECO script for stages that need new cells, but it has
only been seen to end with the 131 violations above.
