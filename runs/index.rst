.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

==========================
otterburn-irqd: run table
==========================

1 Runs
======

Every run below was made with 4 threads on this project's flow, apart from
the top's route stage and its top-hold stage, which run on 8
(TOP_ROUTE_CORES in flow/irqd/rules.mk, first used for T6's detailed route),
and the slice's route stage from R9 on, which runs on 8 (SLICE_ROUTE_CORES). Setup figures
are at the slow corner and hold figures at the fast corner, with 5% OCV, 10% on
the SRAMs and the specification's uncertainty. Placement figures use ideal
clocks and placement parasitics, routed figures extracted parasitics. Table 1.1
lists the runs.

===== ============ ================== ========== ============ ========== ========== ========== ============ ==========================
Run   Level        Stage reached      WNS (ps)   TNS (ns)     Hold (ps)  Overflow   DRC        Area (um2)   Record
===== ============ ================== ========== ============ ========== ========== ========== ============ ==========================
P1    irqd_slice   detailed place     -30.7      -9.3         +3.4       not run    not run    6,010        p1_p3_slice_placement.rst
P2    irqd_slice   detailed place     -101.8     ..           ..         not run    not run    ..           p1_p3_slice_placement.rst
P3    irqd_slice   detailed place     -205.7     -337.7       +3.8       not run    not run    6,752        p1_p3_slice_placement.rst
T1    irqd         detailed place     -112.7     -1.2         +9.8       not run    not run    3,417        t1_top_placement.rst
Y1    both         mutant read-back   ..         ..           ..         ..         ..         ..           y1_yosys_readback.rst
P4    irqd_slice   detailed place     +63.7      0.0          +0.2       not run    not run    5,162        p4_p6_slice_rtl_timing.rst
P5    irqd_slice   detailed place     +69.5      0.0          +1.5       not run    not run    5,103        p4_p6_slice_rtl_timing.rst
P6    irqd_slice   detailed place     +43.0      0.0          +4.7       not run    not run    5,103        p4_p6_slice_rtl_timing.rst
R1    irqd_slice   GDS, sign-off      +21.0      0.0          +5.4       0          53         5,993        r1_slice_first_route.rst
T2    irqd         detailed place     -69.5      -0.2         -33.3      not run    not run    3,647        t2_t4_top_route.rst
T3    irqd         detailed route     +3.1 grt   0.0          +4.9 grt   0          9,727 it0  3,715        t2_t4_top_route.rst
R3    irqd_slice   GDS, sign-off      -45.0      ..           +5.7       0          0          5,286        r3_slice_final.rst
T4    irqd         GDS                -9.0       -0.02        -69.4      0          1 router   3,698 grt    t2_t4_top_route.rst
R4    irqd_slice   GDS, SIGNOFF PASS  +13.1      0.0          +7.5       0          0          5,286        r4_slice_eco.rst
T5    irqd         GDS, sign-off      +82.6      0.0          -59.6      0          0 router   3,571 grt    t5_top_clock_balance.rst
F1    both         flat timing        -45.0      -3.07        -80.9      ..         ..         ..           f1_flat_timing.rst
F2    both         flat timing        +15.0      0.0          -38.0      ..         ..         ..           f1_flat_timing.rst
F3    both         flat timing        +15.0      0.0          -61.8      ..         ..         ..           f3_flat_shift.rst
M1    irqd_slice   bench and model    ..         ..           ..         ..         ..         ..           m1_update_schemes.rst
T6    irqd         detailed route     +87.9      0.0          +2.2       0          0 router   3,862 grt    t6_top_trunk.rst
T7    irqd         GDS, sign-off      +87.9      0.0          +2.2       0          0          3,863        t7_top_slew.rst
F4    both         flat timing        +12.9      0.0          -5.7       ..         ..         ..           t7_top_slew.rst
I1    irqd         drop only (T7)     ..         ..           ..         ..         ..         ..           t8_top_pin_buffers.rst
T8    irqd         GDS                +90.2      0.0          +5.3       0          0 router   3,882        t8_top_pin_buffers.rst
F5    both         flat timing        +15.5      0.0          -1.0       ..         ..         ..           t8_top_pin_buffers.rst
T9    irqd         GDS                +90.2      0.0          +5.3       0          0 router   3,882        t9_t10_top_routed_stages.rst
T10   irqd         GDS, SIGNOFF OPEN  +90.3      0.0          +5.3       0          0          3,882        t9_t10_top_routed_stages.rst
F6    both         flat timing        +15.6      0.0          +4.4       ..         ..         ..           t9_t10_top_routed_stages.rst
F7    both         flat timing (func) +15.6      0.0          +4.4       ..         ..         ..           t11_register_window.rst
T11   irqd         GDS, SIGNOFF OPEN  +90.3      0.0          +5.3       0          0          3,883        t11_register_window.rst
F8    both         flat timing        +15.6      0.0          +1.5       ..         ..         ..           t11_register_window.rst
R5    irqd_slice   GDS, SIGNOFF OPEN  +13.1      0.0          +7.5       0          0          5,286        r5_t12_release.rst
T12   irqd         GDS                +90.3      0.0          +5.3       0          0 router   3,883        r5_t12_release.rst
R6    irqd_slice   GDS, SIGNOFF OPEN  +13.1      0.0          +7.5       0          0          5,286        r6_t13_release.rst
T13   irqd         GDS                +90.3      0.0          +5.3       0          0 router   3,883        r6_t13_release.rst
R7    irqd_slice   GDS, SIGNOFF OPEN  +13.1      0.0          +7.5       0          0          5,286        r7_t14_release.rst
T14   irqd         GDS, SIGNOFF OPEN  +90.3      0.0          +5.3       0          0          3,883        r7_t14_release.rst
F9    both         flat timing        +15.6      0.0          +1.5       ..         ..         ..           r7_t14_release.rst
F10   both         models vs flat     ..         ..           ..         ..         ..         ..           f10_model_tolerance.rst
S1    irqd_slice   sign-off (R7)      +13.1      0.0          +7.5       0          0          5,286        s1_s2_sram_power.rst
S2    irqd         sign-off (T14)     +90.3      0.0          +5.3       0          0          3,883        s1_s2_sram_power.rst
R8    irqd_slice   GDS, SIGNOFF OPEN  +13.1      0.0          +7.5       0          0          5,286        r8_t15_release.rst
T15   irqd         GDS, SIGNOFF OPEN  +90.3      0.0          +5.3       0          0          3,883        r8_t15_release.rst
F11   both         flat timing        +15.6      0.0          +1.5       ..         ..         ..           r8_t15_release.rst
R9    irqd_slice   GDS, SIGNOFF OPEN  +7.1       0.0          +4.5       0          0          5,529        r9_t16_fault_mends.rst
T16   irqd         GDS, SIGNOFF OPEN  +119.1     0.0          +5.1       0          0          3,940        r9_t16_fault_mends.rst
F12   both         flat timing        +7.1       0.0          +1.3       ..         ..         ..           r9_t16_fault_mends.rst
F13   both         models vs flat     ..         ..           ..         ..         ..         ..           r9_t16_fault_mends.rst
===== ============ ================== ========== ============ ========== ========== ========== ============ ==========================

Area is the standard-cell area of the level's own cells, taps included.
T1's TNS is with the sign-off SDC, which holds the static test inputs
constant. P2 was a trial outline and only its WNS was kept. R1 ran on the
slice RTL before the freeze (delivery queue depth 4) on the previous outline;
R3 is the frozen RTL on the derived outline. DRC counts are of the sign-off
deck at the slice and of the router's own check at T3. T2 to T4 ran on slice
views of earlier slice runs: T2 on views of a global placement, T3 on those of
a global route, and T4 on the routed views of R1 with the derived outline's LEF
up to routing and on those of R3 in its final report. T2 moved the test port's
scan registers, and T3 stopped in detailed routing when the slice outline
changed. T4's routed slack is on the route without its ECO, which did not
finish. R3's slack is on the route without its Vt-swap ECO, which was undone
(record R3). R4 is R3's route with seven Vt swaps, and its slack and hold are
the sign-off figures. T5 ran from the floorplan on views that are identical
to R4's apart from the GDS, and its figures are the flow's final report
without an ECO. F1 timed T4 with R3 and F2 timed T5 with R4, flat; their hold
column is the fast corner. F3 timed T5 with R4 again, with shift mode clocked
behind the slices' clock gates and the port budgets counted from the top's
own registers. M1 measured the update rate with every core
backlogged and modelled three update schemes. T6 reran the top from the
floorplan with the symmetric slice trunk, the calibrated clock estimate and
the grid fix of the T5 drop record (t5_ir_drop.rst); its routed figures are the ECO stage's, after the clock tuning, and it has not
been signed off. T7 is T6's route with the slew repair of its ECO stage,
and its slack and hold are the sign-off figures. F4 timed T7 with R4 flat at
the slow, typical and fast corners. I1 is sign-off's drop analysis alone
(``--only ir``) on T7's layout with each bump pad feeding the whole strap
under it: 2.33% on VDD and 2.48% on VSS. T8 reran T6's placement from the
clock tree with a last trunk buffer above each slice clock pin; its figures
are the flow's final report, and it has not been signed off. F5 timed T8
(its flow extraction) with R4 flat. T9 is T8's repaired route through the
new Vt stage, which mended the typical-corner clock-pin slew by one Vt
swap; T10 is the same with the new slice-pin hold stage ahead of it (one
delay buffer and a detailed route). T9's figures are the flow's final
report; T10's are its sign-off's, which is open only on the drop (a
``tool:`` row) and levels. F6 timed T10 (its flow extraction) with R4 flat.
F7 timed T10 again in func mode with the register window in the report
(-16.9, -22.4 and -26.3 ps), which calibrates the flow's flat allowance,
and once at fast alone as the window check's bad input. T11 is T10's ECO
database through top-hold with the register window plan (seven Vt swaps in
the top's register tree, three delay buffers before it) and then top-vt,
top-fill and top-final; its figures are its sign-off's, open only on the
drop and levels, as T10's. F8 timed T11 with R4 flat: the window is +4.4,
+1.3 and -0.3 ps. R5 and T12 are ``make signoff`` from a clean checkout of
commit 4769736 (the release run), resumed once by its stamps: R5's final
database is bit for bit R4's and its sign-off open only under the backlog
miss, as R4's last run; T12's databases are bit for bit T10's up to the ECO
stage and T11's from top-hold on, and its figures are the flow's final
report, since its sign-off had not ended when the session stopped. R6 is
``make -j3 signoff`` from a clean checkout of commit 2e1bb19 on a machine
with an empty build cache (the second release run): its figures and its
sign-off's are R4's and R5's. T13 is its top: the flow's final report
gives T11's figures, and its sign-off was ended unfinished when the session
stopped. R7 and T14 are ``make -j3 signoff`` from a clean checkout of
commit da33f1b on a machine with an empty build cache (the third
release run): R7's final database is R6's bit for bit and its sign-off
ends as R6's; T14's databases are T13's bit for bit. T14's sign-off ran
whole in the same checkout and build after make's run, with make's own
command, and gives T11's figures; its row gives them. F9 timed T14 with R7
flat, from their sign-off runs, and gives F8's figures. F10 timed T14 with R7
twice a corner in func mode, once with the slice models and once flat, and
gives the difference at every slice pin by port group (the models' tolerance
in the integration notes). S1 and S2 are the sign-off runs of R7's and
T14's final databases with each SRAM's power counted once (SRAM views with
the kit's timing and no power): S1 ends in SIGNOFF OPEN under the backlog
miss as R7's did, at 18.98 mW in place of 28.68 mW, and S2 ends in SIGNOFF OPEN on levels alone, at 89.52 mW in place of 135.55 mW, with the drop at 1.54% (VDD) and 1.64% (VSS), so the drop row is gone. R8 and T15 are the release run of release 1.1, ``make -j3 signoff``
from a clean checkout of commit d27984c on an empty build folder, started
after S2 and resumed in three parts across working sessions from its own
stamps, to its end: R8's final database and views and T15's final
database are R7's and T14's bit for bit, R8's sign-off ends as S1's and T15's as S2's (SIGNOFF
OPEN on levels alone, 29 passed), each with the record check passing. F11
is that run's ``make top-flat`` on T15 with R8 and gives F9's figures. R9
is the slice of the revision after 1.1 (commit 9e33c08, flow of fb1103e),
laid out from synthesis on an empty build folder: its sign-off ends in
SIGNOFF OPEN under the backlog miss alone, with the figures recorded anew. T16
is the top on R9's views, resumed in a second working session from its ECO
stage by its stamps, through top-hold, top-vt, fill and final; its row gives
its sign-off's figures, which end in SIGNOFF OPEN on levels alone. F12 timed
T16 with R9 flat from their sign-off runs: setup and hold met in every mode,
the register window within 3.1 ps. F13 timed T16 with R9 twice a corner in
func mode, with R9's models and flat, as F10 did for T14 and R7.
