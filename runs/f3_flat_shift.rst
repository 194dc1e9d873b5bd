.. ============================================================================
.. f3_flat_shift.rst : flat timing with shift mode clocked
.. ============================================================================

=========================================
F3: flat timing of irqd, shift mode timed
=========================================

F3 timed top run T5 with slice run R4 flat, in the three modes at the slow
and fast corners, with ``make top-flat``. Each session took about 2.5 minutes
and 2.9 GB at two threads. The same record gives the top's SRAM paths on T5 from
``make top-sram-paths``.

1 Causes and fixes
==================

1.1 Shift mode
--------------

In F2 both shift sessions failed because 1,904 registers in each slice copy
saw no rising edge of ``main_clk``. The shift SDC holds ``test_mode`` at 1,
and ``test_mode`` drives the SE pin of the slices' bank clock gates (ICGx1).
OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
registers behind the 32 gates of each slice were not timed. The slice's
sign-off times them, so the flat script disagreed with it.

The shift sessions now remove the case analysis from ``test_mode`` and
``test_scan_enable``. ``test_mode`` is then held at 1 again on every load past
its buffers except the 128 SE pins, which stay free, so the gates pass the
clock and the rest of the top keeps its test settings. ``test_scan_enable``
stays free, so capture paths are timed at the shift clocks along with the
shift paths. Freeing ``test_mode`` everywhere was tried first and rejected,
because the top's crossing bound of 1,176 ps then applied to paths from the
static ``test_mode`` port into the synchronizers' first stages (-730.4 ps).

A session fails when any register or SRAM clock pin sees no rising clock
edge. The SRAMs were added to that count, because ``all_registers`` does not
list them.

1.2 Port budget reference
-------------------------

The top's SDC takes the register nearest the mean clock arrival as the
reference of its port budgets. In a flat netlist that mean included the
slices' registers, which the top's sign-off does not see. The script now
narrows the helper's register search to the top's own registers, and its
reference equals the sign-off's (823.7 ps slow, 458.5 ps fast, as in the
sign-off report). The reference is 20.2 ps (slow) and 25.5 ps (fast) earlier
than F2's, so hold at the slice inputs reads worse by about that much.

2 Results
=========

Table 2.1 gives the summary of F3 (slack in ps). The cross columns count only
paths through a slice boundary pin. No loaded net lacked parasitics and no
clock pin was unclocked in any session.

====== ====== ========= ========= ========= ========= ============ ============ ======
Mode   Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Cross setup  Cross hold   Result
====== ====== ========= ========= ========= ========= ============ ============ ======
func   slow   +15.0     0.0       -23.4     -356.8    +107.0       -23.4        ok
shift  slow   +527.2    0.0       -23.4     -356.8    +7,255.9     -23.4        ok
bist   slow   +15.0     0.0       -23.4     -356.8    +107.0       -23.4        ok
func   fast   +243.7    0.0       -61.8     -3,053.8  +389.4       -61.8        ok
shift  fast   +844.1    0.0       -61.8     -3,053.8  +7,700.9     -61.8        ok
bist   fast   +243.7    0.0       -61.8     -3,053.8  +389.4       -61.8        ok
====== ====== ========= ========= ========= ========= ============ ============ ======

Table 2.2 compares F2 and F3.

=============================== =============== ===============
Figure                          F2              F3
=============================== =============== ===============
Unclocked clock pins, shift     7,616           0
Shift sessions                  FAIL            ok
Budget reference, slow (ps)     843.9           823.7
Budget reference, fast (ps)     484.0           458.5
Hold WNS func, slow (ps)        -3.7            -23.4
Hold WNS func, fast (ps)        -38.0           -61.8
Hold WNS shift, fast (ps)       -36.1           -61.8
Hold TNS func, fast (ps)        -1,218.5        -3,053.8
=============================== =============== ===============

Every hold miss crosses the slice boundary, since the cross TNS equals the
total, and the worst ten of every session are on cluster 3 inputs of
``u_slice3``. The slice 3 registers see the edge later than the top's mean
by more than the 30 ps that the budgets allow (``clock.rpt``, fast)::

    Level       Registers   Earliest       Mean     Latest
    top              3877      457.9      488.2      567.5
    u_slice3         4680      539.2      552.4      574.9

    -61.8  top > u_slice3     u_slice3/u_receive.port[1]$_DFF_P_/D
                              cluster3_rx_data[38]

These misses are left to the top's clock tree. In shift mode the worst hold
path is a capture path, and the free SE pins are timed from ``test_mode``
with +7,255.9 ps of setup slack (slow).

3 Top SRAM paths
================

Table 3.1 gives the worst slack of the functional paths into and out of each
top SRAM, with its collar, on T5's routed database with the sign-off
extraction (``make top-sram-paths``, slack in ps). The check passed with no
miss.

============= ======== ========== ========= ========== =========
Collar        Pins     Setup slow Hold slow Setup fast Hold fast
============= ======== ========== ========= ========== =========
u_config      addr_in  +293.9     +96.2     +690.3     +9.2
u_config      we_in    +532.7     +144.6    +811.4     +41.4
u_config      ce_in    +190.8     +128.3    +456.2     +21.0
u_config      wd_in    +273.9     +104.0    +489.6     +12.6
u_config      rd_out   +190.8     +195.0    +456.2     +184.0
u_msi_table0  addr_in  +527.2     +132.1    +844.1     +34.9
u_msi_table0  we_in    +678.1     +116.5    +875.3     +31.9
u_msi_table0  ce_in    +661.1     +151.7    +909.4     +49.4
u_msi_table0  wd_in    +583.6     +89.9     +814.3     +10.9
u_msi_table0  rd_out   +330.1     +245.3    +595.0     +207.6
u_msi_table1  addr_in  +575.8     +97.8     +868.1     +13.1
u_msi_table1  we_in    +710.1     +95.8     +902.8     +9.8
u_msi_table1  ce_in    +683.0     +90.7     +916.3     +9.5
u_msi_table1  wd_in    +576.6     +75.5     +811.4     +5.6
u_msi_table1  rd_out   +329.8     +237.3    +580.5     +209.9
============= ======== ========== ========= ========== =========

4 Bad inputs
============

Both checks were seen to fail on a bad input:

* ``make top-flat`` with ``FLAT_SDC_DIR`` naming a copy of the functional
  SDC that holds ``test_mode`` at 1 stopped the func slow session with
  "7616 register and SRAM clock pins see no rising clock edge", and make
  exited with status 2.
* ``make top-sram-paths`` with a copy of the functional SDC whose
  ``main_clk`` period was 800 ps in place of 1,176 ps reported six setup
  misses at the slow corner (u_config ce_in -185.2 ps, u_msi_table0 rd_out
  -45.9 ps) and stopped with FLW-0973. With the fast SPEF missing it stopped
  with FLW-0970 before timing.

5 Unchecked
===========

The typical corner was not run. Slack does not fail a flat session, so the
hold misses above leave every session ok. The flat
script reads the kit's Liberty of 2021 and 2022 at both corners, while the
SRAM check reads the flow's, whose FF view is of 2025. The shift and capture
paths of shift mode were not reported apart. The flat script was not run on
the fresh slice sign-off.
