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

The assembled top (run T11 with the slices of run R4, drawn by `make
top-image-final`; the release run's T14 with R7 draws it byte for byte):
the four slices along the south edge, each drawn with the cells of its own
database inside a black frame, u_config upright near the
middle of the band, the two translation tables to its north-west among the
message logic, and the line synchronizers along the north edge. Blue cells
are flops, orange are other logic, green are buffers and inverters, and grey
blocks are SRAMs. The routed slice alone (run R4, `make slice-image-final`) is
`doc/images/irqd_slice_final.png`: u_pending at the west edge, u_mirror and
u_summary in the north, u_private below u_mirror, logic in the loop column
and the south strip.

## Revision after release 1.1

Main has moved past release 1.1 with changes to the RTL, the top's
constraints and the flow. They mend four faults of 1.1's RTL, add the
register above each slice that the specification places on main_rst_n, and
restore two SRAM timing checks at the top:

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

Both levels are laid out again from these inputs (runs R9 and T16, record
`runs/r9_t16_fault_mends.rst`). **No figure in Table 1 is of this
revision's design**: Table 1 gives release 1.1's runs (design inputs of
commit `0a85379`). Table 2 gives what this revision's runs have reached.
The slice (R9) is routed and signed off as far as release 1.1's slice was:
SIGNOFF OPEN under the backlog miss alone. The top (T16) is routed with
no violations (setup +127.0 ps, hold +4.6 ps before its ECO), and its ECO
stage had not ended at this commit, so the rest of its flow, its sign-off,
flat timing and the netlist tests are open.

The routed slice of this revision (run R9, drawn by `make
slice-image-final`) is `doc/images/irqd_slice_r9.png`, with the same
macros and columns as R4's.

Table 2: the revision's runs (commits `9e33c08` for the design, `fb1103e`
for the flow)

| Figure | Limit | R9 | R8 (release 1.1) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 passed, lock and record among them; bench, coverage, mutants, gatesim open under the backlog run | the same (R8's sign-off) |
| Slice setup and hold WNS (sign-off) | at least 0 | +7.1 ps, +4.5 ps | +13.1 ps, +7.5 ps |
| Slice cells, synthesized and placed | planned 40,300 | 42,052 and 42,720 | 40,291 and 39,171 |
| Slice utilization | 54% at freeze | 53.7% placed (check passes), 55.6% routed | 53.1% routed (R4) |
| Slice SRAM paths with collars | at least 0 | setup +80.2 ps, hold +5.0 ps | +77.6 ps, +8.7 ps (R5) |
| Slice power, workload at typical | none | 19.15 mW | 18.98 mW |
| Slice DRC, LVS | the kit's rules | pass, pass | pass, pass |
| Top mutants, coverage (bench of this revision) | 26 of 30, 14 of 20; 90% | 29, 19; lines 96.4%, branches 95.6% (landing checks of `9e33c08`) | 29, 19; 96.3%, 95.8% |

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

## Status

T11 closes the register window. The top's registers saw main_clk 17.0 ps
(slow) to 26.4 ps (fast) before the slices' in flat timing of T10 (F6).
The top's tree scales more from fast to slow than the slices' path, so no
plain delay can close both corners; the new window step of `top-hold`
(`flow/irqd/window.tcl`) plans on the timer, at slow, typical and fast,
whole levels of the top's register tree in a faster Vt together with delay
buffers before it, counting the slices' registers as flat timing sees them
(the views' insertion delay plus an allowance measured by flat run F7).
On T10's ECO database it chose the tree's first three levels in SLVT and
its fourth in LVT, and three LVT delay buffers; `top-hold` carried that
out with its slice-pin hold buffers under one incremental route (record
T11). Flat timing of T11 with R4 (F8) puts the top's registers +4.4 ps
(slow), +1.3 ps (typical) and -0.3 ps (fast) from the slices', and meets
setup (+15.6 ps) and hold at every corner in every mode, shift included:
+33.4 ps (slow), +17.1 ps (typical), +1.5 ps (fast). `make top-flat`
fails when the window is more than 10 ps at a corner; on T10 it did.

The drop: each bump pad feeds the whole length of the two straps under it.
With each SRAM's power counted once, S2 reads 1.54% on VDD and
1.64% on VSS (limit 2%), each at a slice, at the middle of its supply pins (u_slice3 on VDD, u_slice1 on VSS), and the drop passes in sign-off.
Release 1.0's sign-off added the kit Liberty's placeholder power to every
SRAM's estimate, with each slice at 28.68 mW, and T7 to T14 read 2.33% and
2.48%. That stood open as a `tool:` row, because the analysis puts each
slice's current at the middle of each of its 17 M6 supply pins while the
slice draws it along their whole length (record T8). It still does. `make
top-slice-drop` solves the analysis' own grid segments round each slice
with the current spread along the pins and reads every other point as the
analysis solved it. It no longer stands in for sign-off and is kept for the
figure under the slices, which sign-off does not show: on S2 it reads at most 0.76% (VDD) and 0.67% (VSS) under the slices, and 0.82% and 0.99% everywhere else as the analysis solved it (PASS).

The figures below are of release 1.1's design, before the revision above,
and name the run that gave each one; runs are listed in `runs/index.rst`. T11 was built
with the flow of commit `aa51a08` (later commits change only comments in
its scripts), and its sign-off, flat timing (F8), scan, BIST and SRAM path
runs ran on the design inputs of commit `0a85379`. T14 and R7, the third
release run, were built from a clean checkout of `da33f1b` with those
design inputs, and every figure they made is the earlier runs'. S1 and S2
are the sign-off runs of R7's and T14's final databases on the tree of
commit `632113d`, with each SRAM's power counted once.

Table 1 gives the targets against the measured results, with the run and
the commit that each figure came from. Every figure of S1 and S2 other than
power and drop equals R7's and T14's. R5 and T12 are the first release
run's slice and top (`make signoff` from a clean checkout of `4769736`);
R6 and T13 (`2e1bb19`) and R7 and T14 (`da33f1b`) gave the same figures
wherever they name them. Where no release run has made a figure, the
earlier run on the same database gives it: the slice's mutants and
coverage (open under the backlog miss since R4), the clock-pin match of T6
and T8, and the figures read off the databases by script.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Slice updates per 1,000 cycles (workload) | at least 500 | 500 | S1 sign-off, slice bench `+test=workload` (`632113d`); R5 to R7 the same, and R8's sign-off (`d27984c`) |
| Slice updates per 1,000 cycles, every core backlogged | at least 500 | 250 (fails, listed) | S1 sign-off, slice bench `+test=backlog` (`632113d`); R5 to R7 the same, and R8's sign-off (`d27984c`); record M1 |
| Set-pending to ACTIVATE, uncontended | at most 10 cycles | 5 | S1 sign-off, slice bench `+test=workload` (`632113d`); R5 to R7 the same, and R8's sign-off (`d27984c`) |
| Private set to ACTIVATE, uncontended | at most 10 cycles | 8 | S1 sign-off, slice bench `+test=private` (`632113d`); R5 to R7 the same, and R8's sign-off (`d27984c`) |
| Private update behind private TAKEs | bound of 480 cycles (specification 6.7) | 255 | S1 sign-off, slice bench `+test=private` (`632113d`); R5 to R7 the same, and R8's sign-off (`d27984c`) |
| Message to slice port | at most 8 cycles | 7 | `make test-latency`, release runs (`4769736`, `2e1bb19`, `da33f1b`, `d27984c`) |
| Control outputs known after reset | no X | none in 2,826 main cycles | `make test-xprop`, release runs (`4769736`, `2e1bb19`, `da33f1b`, `d27984c`) |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27, 19 on the 11 runs before the backlog run; not judged with it | R4 sign-off (`4c18227`) |
| Mutants caught, top | 26 of 30, 14 of 20 | 29, 19 (one more proved equivalent in each draw; survivors and reasons in the verification document) | S2 sign-off (`632113d`), as T14's (`da33f1b`) and T11's (`0a85379`); T15's sign-off the same (`d27984c`) |
| Coverage, lines and branches | 90% | slice 99.9%, 99.8% (11 runs); top 96.3%, 95.8% | R4 sign-off (`4c18227`); S2 sign-off (`632113d`), as T14's and T11's; T15's sign-off the same (`d27984c`) |
| BIST on all 19 macros, netlist | pass, fail and first failing address of each | a stuck bit in every macro, each found at its address over AHB-Lite and the test port; fault-free run passes | `make test-bist`, R5 and T12, R6 and T13, R7 and T14, R8 and T15 netlists (`4769736`, `2e1bb19`, `da33f1b`, `d27984c`) |
| Scan chains | 40, at most 1,000 flops | slice 8 of 584 (588 at the top); the top's own 7 of 496 to 497 and 1 of 463; all 40 shift through | `make test-scan`, R5 and T12, R6 and T13, R7 and T14, R8 and T15 netlists (`4769736`, `2e1bb19`, `da33f1b`, `d27984c`) |
| Slice cells | planned 40,300 (first estimate 25,000) | 39,171 placed | R5 to R8 (`4769736`, `2e1bb19`, `da33f1b`, `d27984c`) |
| Top cells of its own | planned 25,800 (first estimate 15,000) | 29,562 (25,757 in T5 before the hold margin) | T12 to T15 (`4769736`, `2e1bb19`, `da33f1b`, `d27984c`) |
| Slice setup and hold WNS | at least 0 | +13.1 ps and +7.5 ps | S1 sign-off (`632113d`); R5 to R7 the same, and R8's sign-off (`d27984c`) |
| Top setup and hold WNS | at least 0 | setup +90.3 ps (slow), hold +5.3 ps (fast), +17.1 ps (typical), +36.2 ps (slow), every mode | S2 sign-off (`632113d`), as T14's (`da33f1b`) and T11's (`0a85379`); T15's sign-off the same (`d27984c`); T12's to T15's flow reports the same |
| Top slew and capacitance | sign-off limits | no miss; clock-pin slew at typical 54.8 ps (limit 60 ps; T8 61.4 ps) | S2 sign-off (`632113d`), as T14's (`da33f1b`) and T11's (`0a85379`); T15's sign-off the same (`d27984c`) |
| Slice clock pins at the top | matched at every corner | within 2 ps at slow and fast (T6); routed, within 2.3 ps at slow and 2.2 ps at fast (T8, whose trunk T11 and T12 keep) | T6 clock tree stage (`6c18724`), T8 final stage (`7116c5a`) |
| Top registers against slice registers | within 10 ps at each corner | flat: +4.4 ps slow, +1.3 ps typical, -0.3 ps fast (F6 on T10: -17.0, -22.5, -26.4 ps) | F9, `make top-flat` on T14 and R7 (`da33f1b`), as F8 on T11 and R4 (`0a85379`); F11 on T15 and R8 the same (`d27984c`) |
| Flat timing, both levels | at least 0 | setup +15.6 ps; hold +33.4 ps (slow), +17.1 ps (typical), +1.5 ps (fast); every mode, shift included (F6 on T10: +4.4 ps at fast) | F9, `make top-flat` on T14 and R7 (`da33f1b`), as F8 on T11 and R4 (`0a85379`); F11 on T15 and R8 the same (`d27984c`) |
| SRAM paths with their collars, slice | at least 0 | setup +77.6 ps (u_summary input, slow), hold +8.7 ps (u_private input, fast) | `make slice-sram-paths`, R5 (`4769736`) |
| SRAM paths with their collars, top | at least 0 | setup +168.7 ps (u_config, slow), hold +10.4 ps (u_msi_table1 write data, fast); 15 pin groups, no miss | `make top-sram-paths`, T12 with its flow extraction (`4769736`); no miss on T13 to T15 (`2e1bb19`, `da33f1b`, `d27984c`) |
| Utilization (slice) | 54% | 53.1% routed | R4 (`4c18227`), R5 the same database |
| Channels between slices | at most 12 um | 10.37 um | T12 (`4769736`) |
| SLVT share | at most 35% | slice 15.9%, top 7.6% | R5, T12 (`4769736`, `scripts/vt_share.py`) |
| Clock skew and insertion (slice) | sign-off limits | 49 ps, 318 ps | S1 sign-off (`632113d`); R5 to R7 the same, and R8's sign-off (`d27984c`) |
| IR drop | 0.5% slice, 2.0% top | slice 0.27%; top VDD 1.54%, VSS 1.64%; under the slices with their current spread along their pins 0.76%, 0.67% (`make top-slice-drop`) | S1 and S2 sign-off (`632113d`), R8's and T15's the same (`d27984c`); `make top-slice-drop` on S2 and on T15's sign-off (`d27984c`); release 1.0 (T14): 2.33%, 2.48% with each SRAM counted twice |
| Power, workload run at the typical corner | none; SRAMs at the specification's estimate | slice 18.98 mW (release 1.0: 28.68 mW); top with its four slices 89.52 mW (135.5 mW) | S1 and S2 sign-off (`632113d`), R8's and T15's the same (`d27984c`); record S1 and S2 |
| DRC, LVS | the kit's rules | slice 0 markers, LVS passes; top DRC (504 windows) and LVS pass | S1 and S2 sign-off (`632113d`), as R5's and T14's; R8's and T15's the same (`d27984c`) |

## Open items

- The top of this revision (T16) is not signed off: its flow, sign-off,
  flat timing with R9, the top's SRAM path check (the collar select among
  them) and the netlist tests of scan, BIST, four-state and latency are
  open. Every figure of Table 1 is release 1.1's.
- R9's routed utilization is 55.6%, above the 54% at which the slice's
  outline was derived at RTL freeze (53.7% at global placement, where the
  landing checks measure it). The queue compares of this revision added
  229 um2 at synthesis, and the die area is a locked limit.
- Noticed in this revision and left:
  - `test_bist_start` held high through main reset starts a run right
    after release, because the sampled pin's previous value resets to 0.
    That goes against "only a rise starts a run".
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
    exactly 200, and the top bench's runs take 36.9 s of the 40 s that
    sign-off allows them together.
  - A trial of the top's global placement with slice views written from a
    slice floorplan (no cells) stopped on "[CRITICAL RSZ-2008] buffering
    pin input576/Y: wire step options empty", at the port buffer of
    test_bist_start, on this revision and on `1c02e63` alike. With R9's
    routed views T16's global placement ended. The cause was not looked
    into (record R9 and T16).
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
- The top is not signed off: its levels check stays open while the slice's
  own run is open.
- The slice's timing models carry no slew limit, so the top's sign-off does
  not see the slew at the slice inputs. Flat timing (F10) reads 15 slice
  inputs above the kit's 320 ps at slow: test_mode on all four slices (up
  to 1.81 ns, static in func mode), bist_* inputs (up to 528 ps), and
  update_data[9], notify_credit and main_rst_n on one slice each (at most
  331 ps). The models are also optimistic by up to 106.4 ps of setup at slow
  where such slow edges reach a slice input, and by up to 29.1 ps of hold
  out of the slices; the integration notes give the tolerance by port
  group. Flat timing still meets setup and hold.
- The slice-pin hold stage keeps 15 ps at the slice pins with the views
  (`PIN_HOLD_MARGIN`), while F10 measures hold up to 21.0 ps (scan_out) and
  15.6 ps (notify_*) worse flat than with the models at fast. The worst
  flat hold is +1.5 ps at fast (F8, F9), on the path out of u_slice3 into
  slice_scan_out_band[26]. `flow/irqd/pin_hold.tcl` reads pin slack with
  clock reconvergence pessimism removal on, which F10 found can take
  another path's credit.
- The register window is closed on T11 by a routed ECO (record T11), but
  the flow's balance at the clock tree (`post_cts.tcl`) and in the ECO
  stage (`clock_tune.tcl`) still counts the slices' insertion delay from
  the views without the flat allowance; the window step after them mends
  that. Its allowance (`WINDOW_SLICE_EXTRA`) was measured on T10 with R4's
  views and holds only while the slice views and the trunk's last buffers
  stay as they are. The final report's "Slice registers" lines leave the
  allowance out.
- Scan capture and ATPG have not been run. The views for the chip
  (`make handoff`) are drafts, since neither sign-off passed; both levels'
  were last written from R7 and T14 in the clean checkout of the third
  release run (`make handoff HANDOFF_DRAFT=1`, record R7 and T14, section
  7), from release 1.0's runs.
- `signoff run signoff/NAME.toml --release` has not been run, since items
  are open at both levels. The release run of 1.1 (R8, T15) ran to its end
  in three parts across working sessions, each resumed from its stamps;
  make reruns a cut sign-off or a cut set of netlist tests whole, since
  they leave no stamp. The top's sign-off at `-j 6` peaked at 44.1 GB of
  the machine's 47 GB in use (record R8 and T15).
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
