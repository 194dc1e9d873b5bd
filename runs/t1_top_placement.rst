.. ============================================================================
.. t1_top_placement.rst : first top placement on a placeholder slice
.. ============================================================================

====================================
T1: top placement, placeholder slice
====================================

T1 placed the top with a placeholder abstract and Liberty of the slice
(186.192 x 90.180 um, no timing arcs from a real slice), so every figure is an
estimate. The die is 797.148 x 362.340 um (2.2:1) with channels of 10.368 um,
a 20.2 um test strip, the slices eight rows above the south edge to leave room
for the cluster port buffers, and the north-east keep-out clean of rows, cells
and wires below M7. Scan has 7 main_clk chains and 1 fabric_clk chain, the
longest of 497 flops.

The functional paths meet. The 29 failing endpoints are all on the west test
port::

    slice scan_out to test_scan_out[31:21], crossing the die     -112.7 ps
    test_scan_in[31:24] to u_slice3/scan_in[7:0]                  -64.3 ps
    test_bist_select through an 80-load decode                    -19.1 ps

The fix planned is one register per slice chain at each end in the west test
strip, and a register on test_bist_select ahead of the result multiplexer.
SRAM path slack (setup at slow, hold at fast) is at least +216.3 ps and
+9.8 ps on u_config and better on both translation tables.

Not checked: hold and setup against real slice views, clock trees, routing
and IR drop. The top's cells of its own (24,029 placed) exceed the estimate of
15,000; about half are the 256 wired-line synchronizers, change detect and
their scan.
