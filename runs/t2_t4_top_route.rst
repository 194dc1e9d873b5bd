.. ============================================================================
.. t2_t4_top_route.rst : top placement fixes and first routed top
.. ============================================================================

=================================================
T2 to T4: top placement fixes and the routed top
=================================================

T1 missed by 112.7 ps on the test port's scan paths, which crossed the die in
one cycle. The RTL now puts two registers on every slice chain at each end, one
in the west strip and one in the band above the slice, registers
test_bist_select, and ties the unused tx flit bits at the top. All runs used
four threads.

1 T2: scan registers placed late
================================

T2 (die 854.118 x 388.26 um, from the previous slice outline) missed by
69.5 ps::

    slice_scan_in_west[25]$_DFF_P_/D   1045.55 1115.06  -69.51 (VIOLATED)
      test_scan_in[25] (in) -> wire3317 (BUFx16f) -> place7168 (BUFx12f, 65.6 fF, 899 ps slew) -> D

The flow moved the scan registers to the west strip and the band after global
placement, but the timing-driven placer had already buffered their nets at
their first places, so each net ran out to the buffers and back. The registers
are now placed and fixed before the main global placement
(``flow/irqd/scan_path.tcl``) and freed for legalization. T3 was routed on the
previous slice outline and stopped in detailed routing when the slice outline
was derived again.

2 T4: the routed top
====================

T4 uses the derived slice outline (170.640 x 90.180 um) and a die of 734.940 x
333.990 um. Placement met setup with 89.2 ps to spare. The first tree left the
four slice clock pins up to 100 ps apart, so series buffers now sit above the
early pins. Global route had no overflow, +0.5 ps setup and +10.0 ps hold, with
27,460 of the top's own cells (3,698.2 um2). Detailed routing took 76 minutes
and left one violation::

    violation type: Metal Spacing  srcs: net:VDD net:slice_scan_out\[13\]
    bbox = (351.9120, 93.0590) - (351.9720, 93.0930) on Layer M5

The slice pin u_slice1/scan_out[5] lies next to the foot of one of the top's M5
VDD straps, which starts at the slice's north edge. An M5 strap offset that
keeps the straps off the slice pins is the fix; it is not yet made.

With extracted parasitics the top missed setup by 45.6 ps and hold by
51.9 ps, with 64 slew and capacitance misses. The ECO stage chose 1,363 nets to
route again, and its incremental route had not finished after 29 minutes, so
the final stage ran on the unrepaired route. The final report, with the views
of slice run R3, reads::

    setup WNS -9.0 ps, TNS -24.5 ps   cluster3_tx_valid (output) 1258.58 1267.58 -9.00
    hold WNS -69.4 ps, TNS -3,402 ps  u_slice3/scan_in[0] (irqd_slice) 489.26 419.86 -69.39
    own main_clk registers: mean 644.9 ps, spread 133.1 ps (slow); 369.6, 112.0 (fast)
    slice clock pins 578.6 to 595.8 ps (slow), 326.1 to 359.6 ps (fast)

With extracted wires the register tree is about 110 ps faster than the
placement estimate that the tree builder balanced against, while the slice
trunk is not. The slices' registers (pin plus 280 ps slow and 162 ps fast of
insertion) then see the edge about 215 ps after the top's mean at the slow
corner and 130 ps at the fast one. That is the hold loss at the slice inputs
and the setup loss at the cluster outputs. The fix is to delay the register
tree's root, or to bring the slice trunk earlier, so that pin arrival and
insertion meet the top's mean, and to run again from the tree.

The top's full sign-off run was started on T4 and had not ended when these
figures were taken.
