.. ============================================================================
.. verification.rst : benches, mutants and their survivors
.. ============================================================================

=============================
otterburn-irqd: verification
=============================

1 Benches
=========

Each level has one self-checking testbench that drives only the level's
ports and checks every delivery in its scoreboard. The slice bench has 12
runs and the top bench 12. The top bench's runs total 421,100 main-clock
cycles and took 36.9 s of simulation in all in a sign-off bench check, against
a limit of 40 s.

Table 1.1 lists the top bench's runs and what each checks beyond the common
scoreboard.

================= ==========================================================================
Run               Checks
================= ==========================================================================
workload          mixed wired and message traffic at the specification's rates
storm             every wired line and message source at once, credits exhausted
retarget          CONFIG writes that move a pending ID between cores and slices
config_race       register writes that meet a lookup of the same ID
wired             level and edge lines, exact ACTIVATE cycles of cancelled pairs
reset_alone       each reset alone with traffic, exact five-cycle HREADYOUT hold
reset_sweep       main, fabric and both resets at every crossing offset, one kind after
                  another, each from its own seed
bist              BIST from AHB-Lite and the test port, rebuilds after BIST, a merged
                  pair of SETs in two groups after BIST
cores             every core blocked and released, private IDs held for odd and even
                  times, notify collisions at slice 0
faults            stuck bits in SRAM models, SECDED correction and detection, BIST
                  results and exact select timing on the test port
bist_sweep        a level line held high through BIST is sent again after the sweep; a
                  start in the reset sweep, with STATUS polled and BIST_RESULT read
sustain           messages through all 512 translation entries offered at 588 and 294 per
                  1,000 cycles: at least 195 complete and msg_ready falls
================= ==========================================================================

2 Mutants
=========

Mutants are drawn and judged by sign-off. On the top, with the bench and
RTL of commit 9e33c08 (its landing checks, and again in the sign-off of
top run T16), 29 of 30 mutants of the whole design and 19 of 20 of the
control set are caught; one in each draw was proved equivalent. Line and
branch coverage are 96.4% and 95.6%. Table 2.1 gives the two that survive and why
no port can show them.

====== ============================================= ==========================================================
Mutant Change                                        Reason it survives
====== ============================================= ==========================================================
29     ``u_table_arbiter.prefer_control`` stuck at 1 It only changes which of a write-back and a register
       (table arbiter)                               access is served first when both ask for u_config in one
                                                     cycle. Both are served within two cycles and neither is
                                                     lost, and Ports and registers 8.3 fixes no order between
                                                     them.
91     ``u_slice0.u_notify.slot_pop`` stuck at 1 in  The change reaches only the shift of the third of the
       the slot FIFO (slice 0, control set)          four slot FIFO entries. At the top, slot notifications
                                                     (READ_DATA, CLEARED with report) come only from the
                                                     register engine, which waits for each one before the
                                                     next request, so a slice never holds more than one and
                                                     the third entry stays zero either way. A probe on the
                                                     correct RTL over all 12 runs saw 1,794 pushes, 69 cycles
                                                     waiting at zero credits, and never a second entry.
====== ============================================= ==========================================================

Mutants 6 (slice 2, core 12, private group bit) and 24 (slice 1 mirror and
summary sweep after BIST) survived the earlier bench. Mutant 6 inverts a
register whose output also feeds its own hold path, so a wrong group bit
reaches an ACTIVATE only after an odd hold; the cores run now holds every
private ID for 100 and then 101 cycles. Mutant 24 leaves mirror entries
unswept after BIST, and such an entry is read only for the second ID of a
merged pair of SETs in two groups; the bist run now builds that pair at
every slice. Each test was seen to catch its mutant.

3 Checks seen to fail
=====================

Two exact checks of the top bench were run against a copy of the RTL with
one cycle changed, outside the repository. Table 3.1 gives the change and
the bench's error.

========================== ========================================== =====================================================
Check                      Change in the copy                         Result
========================== ========================================== =====================================================
Test-port select timing    one more register on the test select, so   faults fails, 7 errors: "test port shows macro 0
                           a selection shows after 3 cycles, not 2    done 1 fail 0 address 0, expected 1 1 181"
HREADYOUT hold after       hold counter ends one state early, so the  reset_alone fails (3 errors) and reset_sweep fabric
fabric reset               hold is 4 cycles, not 5                    (23): "ahb_hreadyout low for 4 cycles after fabric
                                                                      reset, expected 5"
========================== ========================================== =====================================================

The project's check of the drop under the slices (scripts/slice_drop.py,
``make top-slice-drop``, which gives the drop with each slice's current
spread along its supply pins, where sign-off's drop analysis puts it at the
middle of each pin) runs in CI on a
small grid written by tests/cases/slice_drop/make_case.py
(``make test-slice-drop-case``). With 1 mW on the grid's slice it passes;
with 200 mW it fails, as it must: "current spread along the pins 528.52 mV
(75.50%)", then "slice_drop: FAIL".

The top flow's two stages after its ECO stop on what they cannot mend, and
each was run once on an input that must stop it (record T9 and T10). The
Vt stage (flow/irqd/vt_eco.tcl) with a clock-pin slew target of 40 ps ends
in "FLW-0963 ... has no faster Vt"; its judge on the route before the ECO
(36 slew and capacitance misses) ends in "FLW-0967 vt_eco: the swaps broke
timing or an electrical limit". The slice-pin hold stage
(flow/irqd/pin_hold.tcl) with a margin of 200 ps ends in "FLW-0971 pin_hold:
u_slice0/bist_background still 134.998566 ps after four buffers".

Flat timing's register window (scripts/flat_timing.tcl, ``make top-flat``)
fails when the top's registers and the slices' are more than 10 ps apart at
a corner, or when a corner gives no figure. Run in func mode at fast on T10
with R4, whose window is open, it ends in "Register window, func mode, top
less slices (ps, at most 10 apart): fast -26.3: FAIL" and exit status 1
(run F7, record T11).

4 Weaknesses
============

The odd-hold test of mutant 6 depends on both passes starting from the same
state; a timing change elsewhere could put both holds on one parity. The
merged pair of mutant 24 relies on the line scan order and a full update
queue, and the ports cannot show that the two SETs merged, so the merge was
confirmed only through the mutant. Each crossing offset of the reset sweep
now sees one main-domain reset (main alone or both), not two.
