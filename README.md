# otterburn-irqd

The interrupt distributor for one half of a 128-core server processor. The top
level `irqd` synchronizes 256 wired lines, translates message-signaled writes,
looks up each of 2,048 shared interrupts in a SECDED-protected configuration
table, serves AHB-Lite registers and holds the BIST controller. Four hardened
redistributor slices `irqd_slice` along the south edge each keep the pending
state of 16 cores, select each core's winner against its running priority and
deliver it over a credit link to the core cluster. ASAP7, 850 MHz main clock
(SS, 0.63 V, 100 C), 500 MHz fabric clock, 19 SRAMs, memory BIST and scan.

![Assembled top](doc/images/irqd_final.png)

The assembled top (run T16 with the slices of run R9, drawn by `make
top-image-final`): the four slices along the south edge, each drawn with
the cells of its own database inside a black frame, u_config upright near
the middle of the band, the two translation tables to its north-west among
the message logic, and the line synchronizers along the north edge. Blue
cells are flops, orange are other logic, green are buffers and inverters,
and grey blocks are SRAMs. The routed slice alone (run R9, `make
slice-image-final`) is `doc/images/irqd_slice_final.png`: u_pending at the
west edge, u_mirror and u_summary in the north, u_private below u_mirror,
logic in the loop column and the south strip.

## Status

Main is a revision of release 1.1. Its design inputs are those of commit
`9e33c08`, and its layouts were built with the flow of commit `fb1103e`
(T16 from its ECO stage with that of `0c1b3f9`, which gives that stage's
route eight threads; no script changed). It mends four faults of
1.1's RTL, adds the register above each slice that the specification
places on main_rst_n, and restores two SRAM timing checks at the top:

- An ID held in a core's delivery queue is not activated again until its
  entry is acknowledged, however its priority changes (protocol rule 6).
  The slice compares the registered winner and each direct-delivery SET
  with its core's queue entries. Slice bench run `+test=requeue`.
- The table arbiter lets a waiting write-back or register access take the
  port after two lookups, and a lookup after two of them, so the block
  completes 200 interrupts per 1,000 cycles with messages offered at 588
  (was 160 to 171) and msg_ready falls. Top bench run `+test=sustain`.
- init_done stays low through a BIST run started during the sweep after
  reset, and every wired line is recorded low when a run ends, so a level
  line held high through a run is served after the sweep. Top bench run
  `+test=bist_sweep`.
- A register above each slice, cleared with the main synchronizer, drives
  the slice's main_rst_n; the slices leave reset two cycles after the
  u_config sweep ends.
- The top's mode SDCs time both sides of every SRAM collar in func and bist
  mode, and derate the top SRAMs' setup and hold checks by 10% as the
  slice's SDCs do; `make top-sram-paths` reports the collar select.

Both levels were laid out again from synthesis with these inputs: R9, the
slice, and T16, the top on R9's views (record
`runs/r9_t16_fault_mends.rst`). No ECO or metal change was made on release
1.1's databases, so no ECO script or patch of them is left over.

R9's sign-off ends in SIGNOFF OPEN with 25 passed, open only under the
backlog run (bench, coverage, mutants and gate-level simulation), as
release 1.1's slice did. T16's sign-off ends in SIGNOFF OPEN on its levels
check alone, which stays open while the slice's own run is open; every
other check passes, with setup +119.1 ps and hold +5.1 ps. Flat timing of
T16 with R9 (F12) meets setup and hold in every mode at every corner and
puts the top's registers within 3.1 ps of the slices'. The SRAM path
checks find no miss at either level, the top's collar select included, and
scan, BIST, four-state and latency tests pass on R9's and T16's netlists,
each bad input failing as it must. **Neither level is signed off.**

The top's registers are brought to the slices' registers by the window
step of `top-hold` (`flow/irqd/window.tcl`). It plans, on the timer at
slow, typical and fast, Vt swaps in the top's register tree and delay
buffers before it, counting the slices' registers as flat timing sees them
(the views' insertion delay and an allowance measured by flat run F7). On
T16's ECO database it chose 21 swaps and 4 delay buffers, and F12 reads the
top's registers -0.4 ps (slow), +0.7 ps (typical) and +3.1 ps (fast) from
the slices'. `make top-flat` fails when the window is more than 10 ps at a
corner.

The drop: each bump pad feeds the whole length of the two straps under
it. The analysis puts each slice's current at the middle of each of its 17
M6 supply pins, while the slice draws it along their whole length (record
T8). `make top-slice-drop` solves the analysis' own grid segments round
each slice with the current spread along the pins and gives the figure
under the slices, which sign-off does not show: on T16's sign-off it
reads at most 0.76% (VDD) and 0.68% (VSS) under the slices, and 0.83% and
1.00% everywhere else as the analysis solved it (PASS).

Table 1 gives the targets against the measured results of this revision,
with the run that gave each figure, and release 1.1's figure beside it
(runs R8 and T15, sign-off S1 and S2, flat timing F11; design inputs of
commit `0a85379`). R9's slice sign-off ran on the tree of commit
`0c1b3f9`, and so did T16's sign-off, flat run F12 and the netlist tests.

| Target | Limit | This revision | Run | Release 1.1 |
|---|---|---|---|---|
| Slice updates per 1,000 cycles (workload) | at least 500 | 500 | R9 sign-off, slice bench `+test=workload` | 500 |
| Slice updates per 1,000 cycles, every core backlogged | at least 500 | 250 (fails, listed) | R9 sign-off, slice bench `+test=backlog`; record M1 | 250 |
| Set-pending to ACTIVATE, uncontended | at most 10 cycles | 5 | R9 sign-off, `+test=workload` | 5 |
| Private set to ACTIVATE, uncontended | at most 10 cycles | 8 | R9 sign-off, `+test=private` | 8 |
| Private update behind private TAKEs | bound of 480 cycles (specification 6.7) | 255 | R9 sign-off, `+test=private` | 255 |
| Completed interrupts per 1,000 cycles, messages at 588 | about 200 (specification 7.3) | 200, msg_ready falls | T16 sign-off, top bench `+test=sustain` | 160 to 171 (fault 2) |
| Message to slice port | at most 8 cycles | 7 | `make test-latency` on T16's netlist | 7 |
| Control outputs known after reset | no X | none in 2,826 main cycles | `make test-xprop` | the same |
| Mutants caught, slice | 26 of 30, 14 of 20 | open under the backlog run | R9 sign-off | the same; 27, 19 on the 11 runs before the backlog run (R4) |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (one more proved equivalent in each draw; survivors and reasons in the verification document) | T16 sign-off | 29, 19 |
| Coverage, lines and branches | 90% | slice open under the backlog run; top 96.4%, 95.6% | R9 and T16 sign-off | slice 99.9%, 99.8% (R4); top 96.3%, 95.8% |
| BIST on all 19 macros, netlist | pass, fail and first failing address of each | a stuck bit in every macro, each found at its address over AHB-Lite and the test port; fault-free run passes; 20,680 cycles | `make test-bist` on R9's and T16's netlists | the same; 20,679 cycles |
| Scan chains | 40, at most 1,000 flops | slice 8 of 584 (588 at the top); the top's own 7 of 497 to 498 and 1 of 463; all 40 shift through | `make test-scan` on R9's and T16's netlists | the same, the top's own 7 of 496 to 497 |
| Slice cells | planned 40,300 (first estimate 25,000) | 42,052 synthesized, 41,012 placed | R9 sign-off | 40,291, 39,171 |
| Top cells of its own | planned 25,800 (first estimate 15,000) | 30,085 placed | T16 final report | 29,562 |
| Slice setup and hold WNS | at least 0 | +7.1 ps and +4.5 ps | R9 sign-off | +13.1 ps, +7.5 ps |
| Top setup and hold WNS | at least 0 | setup +119.1 ps (slow), hold +5.1 ps (fast), +19.7 ps (typical), +40.7 ps (slow), every mode | T16 sign-off | +90.3 ps; +5.3 ps (fast), +17.1 ps (typical), +36.2 ps (slow) |
| Top slew and capacitance | sign-off limits | no miss; clock-pin slew at typical 48.7 ps (limit 60 ps); main_clk port skew 47.6 ps (limit 58.8 ps) | T16 sign-off | no miss; 54.8 ps |
| Slice clock pins at the top | matched at every corner | within 3.6 ps at slow (490.7 to 494.3 ps) and 3.9 ps at fast (300.6 to 304.5 ps) | T16 final report | within 2.3 ps at slow (T8) |
| Top registers against slice registers | within 10 ps at each corner | flat: -0.4 ps slow, +0.7 ps typical, +3.1 ps fast | F12, `make top-flat` on T16 and R9 | +4.4, +1.3, -0.3 ps |
| Flat timing, both levels | at least 0 | setup +7.1 ps (R9's own, slow); hold +37.4 ps (slow), +19.6 ps (typical), +1.3 ps (fast); every mode, shift included | F12 | setup +15.6 ps; hold +33.4, +17.1, +1.5 ps |
| SRAM paths with their collars, slice | at least 0 | setup +80.2 ps, hold +5.0 ps; 8 paths, no miss | `make slice-sram-paths` on R9 | +77.6 ps, +8.7 ps (R5) |
| SRAM paths with their collars, top | at least 0 | setup +140.0 ps (u_config address, slow), hold +6.5 ps (u_msi_table1 write data, fast); collar select at least +379.1 ps setup and +67.1 ps hold; 18 pin groups, no miss; 10% check derate | `make top-sram-paths` on T16 | +168.7 ps, +10.4 ps; 15 pin groups, select not timed, no check derate |
| Utilization (slice) | 54% at freeze | 53.7% at global placement; 55.6% routed (miss, listed) | R9 | 53.1% routed |
| Channels between slices | at most 12 um | 10.37 um | T16 | 10.37 um |
| SLVT share | at most 35% | slice 14.7%, top 9.5% | R9, T16 (`scripts/vt_share.py`) | 15.9%, 7.6% |
| Clock skew and insertion (slice) | sign-off limits | 47.3 ps, 319.7 ps | R9 sign-off | 49 ps, 318 ps |
| IR drop | 0.5% slice, 2.0% top | slice 0.26%; top VDD 1.55%, VSS 1.66%; under the slices with their current spread along their pins 0.76%, 0.68% (`make top-slice-drop`) | R9 and T16 sign-off | 0.27%; 1.54%, 1.64% |
| Power, workload run at the typical corner | none; SRAMs at the specification's estimate | slice 19.15 mW; top with its four slices 90.29 mW | R9 and T16 sign-off | 18.98 mW; 89.52 mW |
| DRC, LVS | the kit's rules | slice 0 markers, LVS passes; top DRC (504 windows) and LVS pass | R9 and T16 sign-off | the same |

## Releases

Release 1.1 is commit `d27984c`. It is release 1.0's design: the RTL, the
outlines, the limits, the flow and its databases are unchanged, and the
design inputs are still those of commit `0a85379`. It changes how the
SRAMs' power enters sign-off. The kit's fakeram Liberty gives every SRAM
size the same placeholder power (1.345 pJ on each clock edge and 128.9 uW
of leakage), which sign-off added to the specification's estimate, so
every SRAM was counted about twice. Sign-off now reads copies of the kit's
Liberty with the timing kept and the power removed (`make sram-views`,
checked against the kit's files), and each SRAM's power is the
specification's estimate alone. Signed off again on the same layouts, the
slice (S1, on R7) draws 18.98 mW in place of 28.68 mW, the top (S2, on
T14) 89.52 mW in place of 135.5 mW, and the top's drop is 1.54%
(VDD) and 1.64% (VSS) against its limit of 2%, so the drop passes and
its `tool:` row is gone (record S1 and S2). Timing, layout and every other
figure are unchanged.
**Neither level is signed off.** Open at release 1.1:

- The slice's sign-off ends in SIGNOFF OPEN: 24 checks pass, every layout
  and timing check among them (setup +13.1 ps, hold +7.5 ps). The bench run
  `+test=backlog` gives 250 updates per 1,000 cycles with every core
  backlogged, against the 500 that the requirements ask for; it stays in
  as a listed miss, and coverage, mutants and gate-level simulation, which
  need every bench run to pass, are open under it (`signoff/pending`).
- The top's sign-off (S2) ends in SIGNOFF OPEN on levels alone, which stays
  open while the slice's own run is open. Every other check passes.
- The chip's views (`make handoff`) are drafts, since neither sign-off
  passed.

Release 1.0 is commit `1179147`, with the same design inputs. Its sign-off
counted every SRAM's power twice, as above, and its top's drop stood open
under a `tool:` row (2.33% and 2.48%). The tag `v1.0` was not carried with
the project's main, so each release is named by its commit.

The release run of 1.1 is `make -j3 signoff` on a clean checkout of
`d27984c` with an empty build folder (runs R8 and T15, flat run F11). It
started once S2 had ended and ran in three parts across working sessions:
each part resumed from the run's own stamps in the same checkout and build,
with the commit unchanged and `git status` clean (record R8 and T15, which
gives where it resumed and the time of each part). It has run to its end,
the first `make signoff` invocation to do so. The slice (R8) rebuilt R7's
final database, netlist, DEF and views bit for bit, and its sign-off ended
as S1's (SIGNOFF OPEN, 25 passed, the record check among them, every figure
S1's). The top's flow (T15) rebuilt T14's databases bit for bit, its SRAM
path check found no miss, and its sign-off ended as S2's: SIGNOFF OPEN on
levels alone, 29 passed, the record check among them, every figure S2's.
Flat timing of T15 with R8 (F11) and the drop under the slices give
F9's and S2's figures. The netlist tests passed: the drop case, scan at
both levels and BIST each fail on their bad input, as they must; xprop and
latency pass.

Three earlier runs of `make signoff` from clean checkouts rebuilt both
levels to GDS: R5 and T12 from `4769736`, R6 and T13 from `2e1bb19`, and R7
and T14 from `da33f1b` (records `runs/r5_t12_release.rst`,
`runs/r6_t13_release.rst` and `runs/r7_t14_release.rst`). Each rebuilt the
same final databases bit for bit (sha1 in the records). None of them ran
to its end as one invocation: T14's sign-off and the steps after it were
started by hand in the same checkout and build, with make's own commands,
after make's own top sign-off had stopped on a sign-off run of the
hand-off that held its output folder. A whole `make signoff` takes about 10 h here: in R8 and T15 the
slice's flow took 1 h 45 min and its sign-off 13 min, the top's flow 3 h
41 min, its sign-off 4 h 17 min with other work beside it (S2 alone: 3 h
28 min), and flat timing and the drop under the slices 43 min.

## Open items

- The top's sign-off (T16) ends in SIGNOFF OPEN on its levels check
  alone, which stays open while the slice's own run is open (below); every
  other check passes.
- The revision's runs are not one `make signoff` from a clean checkout:
  R9 and T16 were built in one checkout across two working sessions,
  resumed by their stamps, and the top's sign-off, flat timing, the model
  and drop checks and the hand-off were started by hand with make's own
  commands (record R9 and T16).
- R9's routed utilization is 55.6%, above the 54% at which the slice's
  outline was derived at RTL freeze (53.7% at global placement, where the
  landing checks measure it). The queue compares of this revision added
  229 um2 at synthesis, and the die area is a locked limit.
- The slice accepts 250 updates per 1,000 cycles when every core is
  backlogged (requirement 500). Each SET to a new word needs a read and a
  write of the single-port u_pending, and updates and TAKEs alternate in one
  slot. Four schemes within the 19 SRAMs were tried in the model (record
  M1). The first three reached at most 380. The fourth keeps a flop copy of
  each core's winner word (2,663 flops a slice), so that a TAKE that hits it
  needs no u_pending cycle. It reaches 500 in both bench runs, but with
  u_pending and u_summary busy in every cycle of the backlog run, so with no
  margin, and only while a core's successive winners lie in one word and
  new SETs leave their summary entries unchanged, as in the bench. It would
  also need a slice outline beyond the slice's die-area target. The RTL is
  unchanged. While this run fails, the slice's coverage, mutants and
  gate-level simulation are open (`signoff/pending`).
- Noticed and left:
  - The top bench's scoreboard fails any ACTIVATE during a BIST run, while
    Ports and registers 8.4 allows one decided before the run. No run has
    hit it.
  - The slice scoreboard does not check that a winner held back by the
    delivery queue holds back its core's other pending interrupts
    (Specification 6.5).
  - The top bench's `reset_sweep` run takes the fabric clock's starting
    phase from one seed for all three reset kinds, where three runs took
    it from three seeds.
  - `+test=sustain` meets its floor of 195 completed per 1,000 cycles at
    exactly 200. The top bench's runs took 41 s in T16's sign-off, with
    other runs beside it, and sign-off notes that over 40 s makes its
    gate-level and mutant runs slow (36.9 s alone in a landing check).
  - A trial of the top's global placement with slice views written from a
    slice floorplan (no cells) stopped on "[CRITICAL RSZ-2008] buffering
    pin input576/Y: wire step options empty", at the port buffer of
    test_bist_start, on this revision and on `1c02e63` alike. With R9's
    routed views T16's global placement ended. The cause was not looked
    into (record R9 and T16).
- The slice's timing models carry no slew limit, so the top's sign-off does
  not see the slew at the slice inputs. Flat timing of T16 with R9 (F13)
  reads 15 slice inputs above the kit's 320 ps at slow: test_mode on all
  four slices (up to 2.28 ns, static in func mode), ten bist_* inputs (up
  to 509 ps) and notify_credit on u_slice3 (398 ps). The register above
  each slice brought main_rst_n down to 23 ps. The models are also
  optimistic by up to 109.2 ps of setup at slow where such slow edges
  reach a slice input, and by up to 34.5 ps of hold out of the slices; the
  integration notes give the tolerance by port group. Flat timing (F12)
  still meets setup and hold.
- The slice-pin hold stage keeps 15 ps at the slice pins with the views
  (`PIN_HOLD_MARGIN`), while F13 measures hold up to 18.7 ps (scan_out) and
  14.8 ps (notify_*) worse flat than with the models at fast. The worst
  flat hold is +1.3 ps at fast (F12), on the path out of u_slice1's
  update_credit register into slice_scan_out_band[15] (F8 to F11: +1.5 ps
  on the same kind of path out of u_slice3). `flow/irqd/pin_hold.tcl`
  reads pin slack with clock reconvergence pessimism removal on, which F10
  found can take another path's credit.
- The flow's balance at the clock tree (`post_cts.tcl`) and in the ECO
  stage (`clock_tune.tcl`) counts the slices' insertion delay from the
  views without the flat allowance; the window step after them mends that.
  Its allowance (`WINDOW_SLICE_EXTRA`) was measured on T10 with R4's views;
  F12 finds the window within 3.1 ps with it on R9's views, so it still
  holds, but only while the slice views and the trunk's last buffers stay
  near what they are now. The final report's "Slice registers" lines leave
  the allowance out.
- Scan capture and ATPG have not been run. The views for the chip
  (`make handoff HANDOFF_DRAFT=1`) are drafts, since neither sign-off
  passed; both levels' views were written from R9 and T16 in the
  checkout of `0c1b3f9` (record R9 and T16, section 10).
- `signoff run signoff/NAME.toml --release` has not been run, since items
  are open at both levels. make reruns a cut sign-off or a cut set of
  netlist tests whole, since they leave no stamp. The top's sign-off at
  `-j 6` peaked at 44.1 GB of the machine's 47 GB in use (record R8 and
  T15).
- The ECO stage's retry after a router stop on a pin without access points
  (DRT-1231) has only been seen to end with violations it could not clear
  (records R4 and T5).

## Use

The project needs the installed tools: `signoff` (the project's sign-off
command), OpenROAD with its flow scripts, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, model tests, both benches with mutants and coverage, latency, four-state test, slice flow through global placement, floorplan check, early sign-off of both levels |
| `make slice-final`, `make top-final` | each level to GDS, a database and content-hash stamp after each stage (`slice-cts`, `-grt`, `-route`, `-eco`, `-fill`, and the same for `top-`, whose `top-hold` and `top-vt` follow `top-eco`) |
| `make slice-clock`, `make slice-sram-paths` | clock skew and insertion check, SRAM path check with the collars, on the routed slice |
| `make slice-views` | the slice's LEF, GDS and Liberty per corner for the top |
| `make top-flat`, `make top-model-tolerance`, `make top-slice-drop` | flat timing of both levels from their sign-off runs with the register window check; the slice models against flat timing by port group; the drop under the slices with their current spread along their pins |
| `make top-sram-paths`, `make top-power-sources-check` | SRAM path check of the routed top; the power source list in `signoff/irqd.toml` against its generator |
| `make handoff` | the views of both levels for the chip from the sign-off runs, with a manifest each (`build/handoff`) |
| `make handoff-units` | hierarchical synthesis of both levels and their cells per unit (`build/units`) |
| `make -j3 signoff` | both levels from a clean checkout to GDS, sign-off of each, flat timing, scan, BIST and four-state tests (hours); -j3 runs sign-offs and netlist tests beside the flow, each flow stage alone |
| `make test-scan`, `make test-bist` | scan shift through every chain, and the full BIST run, on netlists |
| `make model` | the Murphi protocol and pipeline models (outside CI) |

`build/` holds every result; make it a link to a folder outside the checkout.
Each stage checks the stages before it; `SLICE_STAGE_ONLY=1` runs one slice
stage on the databases already built. A build folder elsewhere is signed off
with `signoff run signoff/irqd_slice.toml -D build=FOLDER`.

## Documents

`doc/specification.rst` (the specification with floorplan and clocking),
`doc/interface.rst` (ports, messages and registers), `doc/budgets.rst`,
`doc/design_review.rst`, `doc/protocol_models.rst`, `doc/integration.rst`,
`doc/verification.rst` (bench runs and surviving mutants),
`doc/test_integration.rst` (scan and BIST port map).
