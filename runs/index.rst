.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

==========================
otterburn-irqd: run table
==========================

1 Runs
======

Every run below was made with 4 threads on this project's flow. Placement
figures are at the slow corner (setup) and the fast corner (hold), with ideal
clocks, placement parasitics, 5% OCV, 10% on the SRAMs and the specification's
uncertainty. Routing has not been run, so overflow and DRC counts do not exist
yet. Table 1.1 lists the runs.

===== ============ ================= ========== ============ ========== ========== ========== ============ ==========================
Run   Level        Stage reached     WNS (ps)   TNS (ns)     Hold (ps)  Overflow   DRC        Area (um2)   Record
===== ============ ================= ========== ============ ========== ========== ========== ============ ==========================
P1    irqd_slice   detailed place    -30.7      -9.3         +3.4       not run    not run    6,010        p1_p3_slice_placement.rst
P2    irqd_slice   detailed place    -101.8     ..           ..         not run    not run    ..           p1_p3_slice_placement.rst
P3    irqd_slice   detailed place    -205.7     -337.7       +3.8       not run    not run    6,752        p1_p3_slice_placement.rst
T1    irqd         detailed place    -112.7     -1.2         +9.8       not run    not run    3,417        t1_top_placement.rst
Y1    both         mutant read-back  ..         ..           ..         ..         ..         ..           y1_yosys_readback.rst
===== ============ ================= ========== ============ ========== ========== ========== ============ ==========================

Area is the standard-cell area of the level's own cells, taps included.
T1's TNS is with the sign-off SDC, which holds the static test inputs
constant. P2 was a trial outline and only its WNS was kept.
