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

## Release 1.0

Release 1.0 is commit `1179147`, tagged `v1.0`. Its design inputs (RTL,
constraints, flow scripts and settings) are those of commit `0a85379`, and
its RTL is frozen at `f377daa`; the commits after `0a85379` change only the
scheduling of `make signoff` (`2e1bb19`), comments in two scripts, the
documents, the records and the scripts that draw the top's picture. The
commits after `v1.0` change only the README, the documents and the records:
they add the end of the third release run (the top's sign-off, flat timing,
drop check and hand-off), which ran after the tag on the release's build.
**Neither level is signed off.** Open at release 1.0:

- The slice's sign-off ends in SIGNOFF OPEN: 25 checks pass, every layout
  and timing check among them (setup +13.1 ps, hold +7.5 ps). The bench run
  `+test=backlog` gives 250 updates per 1,000 cycles with every core
  backlogged, against the 500 that the requirements ask for; it stays in
  as a listed miss, and coverage, mutants and gate-level simulation, which
  need every bench run to pass, are open under it (`signoff/pending`).
- The top's sign-off (T14's whole run in the third release run, as T11's)
  ends in SIGNOFF OPEN: 28 checks pass (DRC, LVS, routing, placement, grid,
  power, slack, clocks, electrical, crossings, bench, gate-level
  simulation, mutants, coverage and the record of main figures among
  them). Open are the static drop, a `tool:` row (below), and levels, which
  stays open while the slice's own run is open.
- The chip's views (`make handoff`) are drafts, since neither sign-off
  passed.

Three runs of `make signoff` from clean checkouts have rebuilt both levels
to GDS: R5 and T12 from `4769736`, R6 and T13 from `2e1bb19` on an empty
build cache, and R7 and T14 from `da33f1b` on a machine with an empty
build cache (records `runs/r5_t12_release.rst`, `runs/r6_t13_release.rst`
and `runs/r7_t14_release.rst`). R5's and T12's final databases are R4's and
T11's bit for bit; R7's final database and views are R6's bit for bit,
and T14's databases are T13's (sha1 in the records). The slice's sign-off
ran whole in each of them and ended as R4's last run did. The third
release run is the one behind the figures of Table 1: its build outlasted
the session in which it ran, and in that build, from the same checkout,
the top's whole sign-off, flat timing (F9), the drop check under the
slices and both levels' hand-off views ran after make's run with make's own
commands. make's own sign-off of the top had stopped at once, since a
sign-off run for the hand-off held its output folder (record R7 and T14,
section 5). T14's sign-off gives every figure of T11's, and F9 every figure
of F8's. A whole `make signoff` takes about 7 h 45 min here (the slice 1 h
35 min, the top's flow 3 h to 3 h 45 min, the top's sign-off 3 h 5 min).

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

The drop: each bump pad feeds the whole length of the two straps under it,
and T11 reads 2.33% on VDD and 2.48% on VSS (limit 2%), each at a slice, as
T7 and T10 did with the same feed; sign-off 1.6d, run again on T11, gives
the same figures. The drop analysis puts each slice's 28.68 mW at the
middle of each of its 17 M6 supply pins, which its segment currents show;
the slice draws it along the pins' whole length. The project's check `make
top-slice-drop` solves the analysis' own grid segments with the current
spread along the pins and reads at most 1.14% (VDD) and 1.02% (VSS) under
the slices, and 1.24% and 1.49% everywhere else as the analysis solved it,
on T11's run. The drop stays open as a fault of the command's model (a
`tool:` row in `signoff/pending`), with that check standing in (record
T8). The release run's T14 sign-off (sign-off 1.6d) and `make
top-slice-drop` on it read the same figures again.

No RTL change has been made since the freeze. The figures below name the
run that gave each one; runs are listed in `runs/index.rst`. T11 was built
with the flow of commit `aa51a08` (later commits change only comments in
its scripts), and its sign-off, flat timing (F8), scan, BIST and SRAM path
runs ran on the design inputs of commit `0a85379`; the slice's figures are
R4's and its last sign-off run's. T14 and R7, the third release run, were
built from a clean checkout of `da33f1b` with those design inputs, and
every figure they made is the earlier runs'.

Table 1 gives the targets against the measured results, with the run and
the commit that each figure came from. R5 and T12 are the first release
run's slice and top (`make signoff` from a clean checkout of `4769736`);
R6 and T13 (`2e1bb19`) and R7 and T14 (`da33f1b`) gave the same figures
wherever they name them; the third release run ran every step of `make
signoff` (T14's sign-off and F9 among them). Where no release run has made
a figure, the earlier run on the same database gives it: the slice's
mutants and coverage (open under the backlog miss since R4), the clock-pin
match of T6 and T8, and the figures read off the databases by script.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Slice updates per 1,000 cycles (workload) | at least 500 | 500 | R5 to R7 sign-off, slice bench `+test=workload` (`4769736`, `2e1bb19`, `da33f1b`) |
| Slice updates per 1,000 cycles, every core backlogged | at least 500 | 250 (fails, listed) | R5 to R7 sign-off, slice bench `+test=backlog` (`4769736`, `2e1bb19`, `da33f1b`); record M1 |
| Set-pending to ACTIVATE, uncontended | at most 10 cycles | 5 | R5 to R7 sign-off, slice bench `+test=workload` (`4769736`, `2e1bb19`, `da33f1b`) |
| Private set to ACTIVATE, uncontended | at most 10 cycles | 8 | R5 to R7 sign-off, slice bench `+test=private` (`4769736`, `2e1bb19`, `da33f1b`) |
| Private update behind private TAKEs | bound of 480 cycles (specification 6.7) | 255 | R5 to R7 sign-off, slice bench `+test=private` (`4769736`, `2e1bb19`, `da33f1b`) |
| Message to slice port | at most 8 cycles | 7 | `make test-latency`, release runs (`4769736`, `2e1bb19`, `da33f1b`) |
| Control outputs known after reset | no X | none in 2,826 main cycles | `make test-xprop`, release runs (`4769736`, `2e1bb19`, `da33f1b`) |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27, 19 on the 11 runs before the backlog run; not judged with it | R4 sign-off (`4c18227`) |
| Mutants caught, top | 26 of 30, 14 of 20 | 29, 19 (one more proved equivalent in each draw; survivors and reasons in the verification document) | T14 sign-off (`da33f1b`), as T11's (`0a85379`) |
| Coverage, lines and branches | 90% | slice 99.9%, 99.8% (11 runs); top 96.3%, 95.8% | R4 sign-off (`4c18227`); T14 sign-off (`da33f1b`), as T11's |
| BIST on all 19 macros, netlist | pass, fail and first failing address of each | a stuck bit in every macro, each found at its address over AHB-Lite and the test port; fault-free run passes | `make test-bist`, R5 and T12, R6 and T13, R7 and T14 netlists (`4769736`, `2e1bb19`, `da33f1b`) |
| Scan chains | 40, at most 1,000 flops | slice 8 of 584 (588 at the top); the top's own 7 of 496 to 497 and 1 of 463; all 40 shift through | `make test-scan`, R5 and T12, R6 and T13, R7 and T14 netlists (`4769736`, `2e1bb19`, `da33f1b`) |
| Slice cells | planned 40,300 (first estimate 25,000) | 39,171 placed | R5 to R7 (`4769736`, `2e1bb19`, `da33f1b`) |
| Top cells of its own | planned 25,800 (first estimate 15,000) | 29,562 (25,757 in T5 before the hold margin) | T12 to T14 (`4769736`, `2e1bb19`, `da33f1b`) |
| Slice setup and hold WNS | at least 0 | +13.1 ps and +7.5 ps | R5 to R7 sign-off (`4769736`, `2e1bb19`, `da33f1b`) |
| Top setup and hold WNS | at least 0 | setup +90.3 ps (slow), hold +5.3 ps (fast), +17.1 ps (typical), +36.2 ps (slow), every mode | T14 sign-off (`da33f1b`), as T11's (`0a85379`); T12's to T14's flow reports the same |
| Top slew and capacitance | sign-off limits | no miss; clock-pin slew at typical 54.8 ps (limit 60 ps; T8 61.4 ps) | T14 sign-off (`da33f1b`), as T11's (`0a85379`) |
| Slice clock pins at the top | matched at every corner | within 2 ps at slow and fast (T6); routed, within 2.3 ps at slow and 2.2 ps at fast (T8, whose trunk T11 and T12 keep) | T6 clock tree stage (`6c18724`), T8 final stage (`7116c5a`) |
| Top registers against slice registers | within 10 ps at each corner | flat: +4.4 ps slow, +1.3 ps typical, -0.3 ps fast (F6 on T10: -17.0, -22.5, -26.4 ps) | F9, `make top-flat` on T14 and R7 (`da33f1b`), as F8 on T11 and R4 (`0a85379`) |
| Flat timing, both levels | at least 0 | setup +15.6 ps; hold +33.4 ps (slow), +17.1 ps (typical), +1.5 ps (fast); every mode, shift included (F6 on T10: +4.4 ps at fast) | F9, `make top-flat` on T14 and R7 (`da33f1b`), as F8 on T11 and R4 (`0a85379`) |
| SRAM paths with their collars, slice | at least 0 | setup +77.6 ps (u_summary input, slow), hold +8.7 ps (u_private input, fast) | `make slice-sram-paths`, R5 (`4769736`) |
| SRAM paths with their collars, top | at least 0 | setup +168.7 ps (u_config, slow), hold +10.4 ps (u_msi_table1 write data, fast); 15 pin groups, no miss | `make top-sram-paths`, T12 with its flow extraction (`4769736`); no miss on T13 and T14 (`2e1bb19`, `da33f1b`) |
| Utilization (slice) | 54% | 53.1% routed | R4 (`4c18227`), R5 the same database |
| Channels between slices | at most 12 um | 10.37 um | T12 (`4769736`) |
| SLVT share | at most 35% | slice 15.9%, top 7.6% | R5, T12 (`4769736`, `scripts/vt_share.py`) |
| Clock skew and insertion (slice) | sign-off limits | 49 ps, 318 ps | R5 to R7 sign-off (`4769736`, `2e1bb19`, `da33f1b`) |
| IR drop | 0.5% slice, 2.0% top | slice 0.30%; top VDD 2.33%, VSS 2.48% at the points where sign-off puts the slices' current (fails, `tool:` row); with that current spread along the slices' pins 1.14%, 1.02%, and 1.24%, 1.49% elsewhere (`make top-slice-drop`) | R5 sign-off (`4769736`); T14 sign-off and `make top-slice-drop` (`da33f1b`), as T11's (`0a85379`); record T8 |
| DRC, LVS | the kit's rules | slice 0 markers, LVS passes; top DRC (504 windows) and LVS pass | R5 sign-off (`4769736`); T14 sign-off (`da33f1b`), as T11's (`0a85379`) |

## Open items

- The slice accepts 250 updates per 1,000 cycles when every core is
  backlogged (requirement 500). Each SET to a new word needs a read and a
  write of the single-port u_pending, and updates and TAKEs alternate in one
  slot. Three schemes within the 19 SRAMs reached at most 380 in the model
  (record M1), so the RTL is unchanged. While this run fails, the slice's
  coverage, mutants and gate-level simulation are open (`signoff/pending`).
- The top is not signed off: T14's sign-off, as T11's, is open on the
  static drop, 2.33% (VDD) and 2.48% (VSS) where sign-off puts each slice's
  current, at the middle of its supply pins; the project's check with that
  current spread along the pins reads at most 1.49%, and the item is a
  `tool:` row (record T8; sign-off 1.6d, tried again on T14, gives the same
  figures). The levels check stays open while the slice's own run is open.
- The register window is closed on T11 by a routed ECO (record T11), but
  the flow's balance at the clock tree (`post_cts.tcl`) and in the ECO
  stage (`clock_tune.tcl`) still counts the slices' insertion delay from
  the views without the flat allowance; the window step after them mends
  that. Its allowance (`WINDOW_SLICE_EXTRA`) was measured on T10 with R4's
  views and holds only while the slice views and the trunk's last buffers
  stay as they are. The final report's "Slice registers" lines leave the
  allowance out.
- The worst flat hold is +1.5 ps at fast (F8, F9), on the path out of u_slice3
  into slice_scan_out_band[26]; the slice-pin hold stage's 15 ps margin
  with the views left that much.
- Scan capture and ATPG have not been run. The views for the chip
  (`make handoff`) are drafts, since neither sign-off passed; both levels'
  were written from R7 and T14 in the clean checkout of the third release
  run (`make handoff HANDOFF_DRAFT=1`, record R7 and T14, section 7).
- No single `make signoff` invocation has run to its end: a whole run takes
  about 7 h 45 min, longer than a working session, and the third release
  run finished in the same checkout and build with make's own commands
  for the top's sign-off, flat timing, drop check and hand-off (record R7
  and T14, sections 5 to 8). `signoff run signoff/NAME.toml --release` has
  not been run, since items are open at both levels.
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
