.. ============================================================================
.. p1_p3_slice_placement.rst : first slice placements and the outline
.. ============================================================================

=====================================
P1 to P3: slice placement and outline
=====================================

P1 placed an early full-size RTL snapshot (46,281 cells after synthesis) on a
core of 184 um at 53.1% utilization. It came within the 60 ps aim, with the
worst path from a delivery-queue entry through the direct-delivery decision to
the u_pending address (from the placed path report)::

    g_core[1].u_core.entry[0]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R) ...
    u_pending.u_macro/addr_in[2] (fakeram_256x128)   1116.4 arrival
    -30.7   slack (VIOLATED)

The RTL then grew by the fixes that the slice bench called for (winner hold
while a masked quarter best may beat it, private pending map), and a 10% derate
on both ends of the SRAM checks was added to the SDC after the early check
rejected a helping derate. P2 placed the new netlist on the 184 um trial core
at 60% and reached -101.8 ps. P3 placed it on the outline derived at 54%
(core 198.234 x 88.02 um, 53.7% utilization, 15.6% SLVT, 8 scan chains of 679
to 680 flops).

=========================== ========= =========
Figure                      P1        P3
=========================== ========= =========
placed instances            49,345    56,166
cell area (um2)             6,010     6,752
setup WNS (ps)              -30.7     -205.7
setup TNS (ns)              -9.3      -337.7
hold WNS (ps)               +3.4      +3.8
=========================== ========= =========

The worst paths of P3 gather per-core state from all 16 cores across the
slice into the issue logic at the west side, so width costs directly. The RTL
fixes planned are: compare the 16 quarter-tree leaf IDs against the in-flight
mask in parallel with the tree (-206 ps), decide direct delivery inside each
core and register the one-bit result (-181 ps, delivery then 6 cycles against
the limit of 10), fold the sweep multiplexer into the collar's BIST side on the
summary write data (-135 ps), pipeline the acknowledge match in the receive
path (-141 ps), and register the clear that fans out to about 5,400 flops.

SRAM path slack of P3, with collars (ps)::

    u_mirror   input -174.6 / 22.5   output  -77.2 / 188.7
    u_pending  input -178.5 / 17.2   output  -73.6 / 177.8
    u_private  input  110.4 / 32.7   output  -38.9 / 158.9
    u_summary  input -134.8 / 47.2   output -131.0 / 178.4

Not checked: the clock tree (the hooks are written and not run), routing, and
the slice's cell count against its estimate of 25,000, which is not met at
DELIVERY_DEPTH 4 (about 51,000 cells after synthesis). P1, P2 and P3 ran on
working-tree RTL between the commits that added the slice RTL and that hold the
winner for masked quarters, so none of them is the RTL of a commit exactly.
