.. ============================================================================
.. r3_slice_final.rst : slice to GDS on the frozen RTL, and its sign-off
.. ============================================================================

==========================================================
R3: slice to GDS on the frozen RTL, and its sign-off run
==========================================================

R3 is the whole slice flow on the frozen RTL (delivery queue depth 2), the
derived outline (core 168.48 x 88.02 um) and the fixed pin places, with the
grid of M1 and M2 rails that record R1 chose and slew and capacitance margins
of 10% in repair. It ran at four threads.

1 Stages
========

Placement gave 39,618 cells and +53.2 ps. The SRAM clock pins hung on leaves
5.2 to 8.5 um from their drivers, and the tree took 337 hold buffers. Global
route had no overflow, with M2 fuller than in R1 because it carries the rails::

    Total          1469943        528207           35.93%             0 /  0 /  0

Detailed routing took 66 minutes (18,413, 3,171, 2,552 and 77 violations
after its first four iterations, none at the end). Extracted, the block missed
setup by 45.0 ps on 38 endpoints, all at the direct-delivery entry and the
bank clock-gate enables. Their data arrived as at global route (1481.7 against
1475.8 ps), but the capture clock arrived 43 ps earlier with the extracted
tree than with the global-route estimate.

The first ECO resized 10 cells, and its incremental detailed route stopped
after 6 minutes with ``[ERROR DRT-1231] Pin ... does not have access point``
on the untouched scan enable net. The ECO stage now swaps Vt first, which
keeps footprints and pins, and reroutes only when swaps do not suffice. The
second ECO made 6 Vt swaps and no other change. Table 1.1 compares R3 with R1.

.. list-table:: Table 1.1 R1 and R3
   :header-rows: 1

   * - Figure
     - R1 (previous outline, depth 4)
     - R3 (derived outline, depth 2)
   * - placed setup WNS (ps)
     - +21.7
     - +53.2
   * - global route setup WNS (ps)
     - +5.4
     - +3.8
   * - routed setup WNS (ps)
     - +21.0
     - -45.0, +12.2 after the ECO
   * - routed hold WNS, fast corner (ps)
     - +5.4
     - +8.4 (sign-off +7.3)
   * - routed cell area (um2)
     - 5,992.5
     - 5,285.8
   * - utilization, routed
     - 47.7%
     - 53.1%
   * - detailed route (s)
     - 4,216
     - 3,950

2 Sign-off
==========

``signoff run signoff/irqd_slice.toml`` ran every check on the database after
the Vt-swap ECO. Table 2.1 gives its figures.

.. list-table:: Table 2.1 Sign-off figures of R3 after the ECO
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func and bist
     - +12.2 ps
   * - hold slack, fast corner, every mode
     - +7.3 ps
   * - clock skew, insertion delay
     - 50.2 ps, 317.4 ps
   * - IR drop
     - 0.30% (limit 0.5%)
   * - DRC
     - 0 markers beyond those of stock blocks
   * - power, workload
     - 28.7 mW
   * - placed cells, logic cells
     - 39,171, 35,577

The verdict was FAIL on routing, LVS, parasitics, structure and record::

    routing    opens: 15 of 39632 signal nets open: _20179_ (_65682_/A1 on M1
               at 142.155 20.101 um does not reach _51569_/Y) ...
    structure  unread_input: 6 unread inputs: update_data[10] to update_data[15]
    record     runs/signoff.csv has no row for irqd_slice

The 15 open nets are exactly the nets on the six swapped cells, found by
comparing the databases before and after the ECO. ``swapMaster`` on a routed
database therefore breaks the wires at the swapped pins, although the R, L and
SL cells share their pin shapes. The routed database without the ECO was put
back (setup -45.0 ps, hold +5.7 ps) and its views were written again; its own
sign-off run was started last. The ECO stage now routes the swapped cells'
nets again like any other change, which has not yet been run. The six
update_data bits are unused by every update operation (*Ports and registers*,
table 9.2) and are now listed under ``[[allow]]``. The record row is written
with ``--record`` once the run passes. Gate-level simulation and equivalence
with the RTL passed on R3's netlists.

3 Sign-off of the routed database
=================================

The full run on the database without the ECO passes 27 checks, among them
routing, LVS, parasitics, DRC, IR drop, gate-level simulation, equivalence and
structure, and fails two::

    slack   setup/func/SS -0.045017 ns (31 of 10,115 endpoints, 0.741 ns in all),
            the same in bist mode; hold +7.5 ps
    record  runs/signoff.csv has no row for irqd_slice

Both are listed in ``signoff/pending``. The run ended at 04:00, after the last
change of the flow; the ECO stage's new rerouting of swapped cells has not been
run.
