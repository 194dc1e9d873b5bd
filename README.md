# otterburn-irqd

The interrupt distributor for one half of a 128-core server processor. The top
level `irqd` synchronizes 256 wired lines, translates message-signaled writes,
looks up each of 2,048 shared interrupts in a SECDED-protected configuration
table, serves AHB-Lite registers and holds the BIST controller. Four hardened
redistributor slices `irqd_slice` along the south edge each keep the pending
state of 16 cores, select each core's winner against its running priority and
deliver it over a credit link to the core cluster. ASAP7, 850 MHz main clock
(SS, 0.63 V, 100 C), 500 MHz fabric clock, 19 SRAMs, memory BIST and scan.

![Routed slice](doc/images/irqd_slice_final.png)

The routed slice (run R4): u_pending at the west edge, u_mirror and u_summary
in the north, u_private below u_mirror, logic in the loop column and the south
strip. Orange cells are flops, blue are logic, green are buffers (drawn by
`make slice-image-final`). The routed top (run T5, `make top-image-final`) is
`doc/images/irqd_final.png`: the four slices along the south edge, u_config
upright near the middle of the band, the translation tables beside the message
logic and the line synchronizers along the north edge.

## Status

Neither level is signed off at this commit. The slice's last full sign-off
run, on R4's layout with the slice bench's new backlog run, ends in SIGNOFF
OPEN: 24 checks pass, every layout and timing check among them (setup
+13.1 ps, hold +7.5 ps, as in R4's SIGNOFF PASS at commit `4c18227`), and its
figures are recorded in `runs/signoff.csv`. The new run `+test=backlog` shows
250 updates per 1,000 cycles with every core backlogged, against the 500 that
the requirements ask for. It stays in as a listed miss, and while it fails,
coverage, mutants and gate-level simulation cannot judge the slice (they need
every run to pass), so they are open under the same cause in
`signoff/pending`.

The top is **not signed off**. Its last sign-off run, on T5, ended in SIGNOFF
FAIL (hold -51.6 ps at the fast corner, VSS drop 6.17%, 23 slew misses into
u_slice3, levels). Run T6 answers each of those at its cause: a symmetric
clock trunk to the four slices, a clock estimate calibrated on T5's
extraction, a hold margin from the tree on, the update capture cells moved
above their slices, and the slice grid halo that left a VSS rail without via
stacks above and below every slice. The levels check passes on T5 once the
slice's sign-off is run from the project's own build folder. T6 is routed with
no router violation; on the flow's extraction it meets setup (+87.9 ps) and
hold (+2.2 ps at the fast corner), its registers lie within 10 ps of the
slices' registers at both corners after two Vt swaps in the trunk, and 19
slew misses of up to 22 ps remain, none into a slice. T6 reached GDS, and its
final report (setup +87.9 ps, hold +2.2 ps fast and +36.5 ps slow) agrees;
it has not been signed off (record T6).

The RTL is frozen at commit `f377daa` (the slice's RTL last changed in
`48ca597`); no RTL change has been made since. The figures below name the
run that gave each one; runs are listed in `runs/index.rst`, and the figures
in this file were taken at commit `eaf767e`.

Table 1 gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice updates per 1,000 cycles (workload) | at least 500 | 500 | slice bench, `+test=workload` |
| Slice updates per 1,000 cycles, every core backlogged | at least 500 | 250 (fails, listed) | slice bench, `+test=backlog` (record M1) |
| Set-pending to ACTIVATE, uncontended | at most 10 cycles | 5 | slice bench, `+test=workload` |
| Private set to ACTIVATE, uncontended | at most 10 cycles | 8 | slice bench, `+test=private` |
| Private update behind private TAKEs | bound of 480 cycles (specification 6.7) | 255 | slice bench, `+test=private` |
| Message to slice port | at most 8 cycles | 7 | `make test-latency` |
| Control outputs known after reset | no X | none | `make test-xprop` |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27, 19 on the 11 runs before the backlog run; not judged with it | R4 sign-off |
| Mutants caught, top | 26 of 30, 14 of 20 | 26, 19 (one more proved equivalent in each draw) | `signoff --only mutants` on the new top bench |
| Coverage, lines and branches | 90% | slice 99.9%, 99.8% (R4, 11 runs); top passes | R4 and T5 sign-off |
| BIST on all 19 macros, netlist | pass, fail and first failing address of each | a stuck bit in every macro, each found at its address over AHB-Lite and the test port; fault-free run passes | `make test-bist`, R4 and T5 netlists |
| Scan chains | 40, at most 1,000 flops | slice 8 of 584; top 7 of 496 to 497 and 1 of 463 | `make test-scan`, R4 and T5 netlists |
| Slice cells | planned 40,300 (first estimate 25,000) | 39,171 placed | R4 |
| Top cells of its own | planned 25,800 (first estimate 15,000) | 25,757 (T5), 29,293 (T6, with the hold margin) | T5, T6 |
| Slice setup and hold WNS | at least 0 | +13.1 ps and +7.5 ps | R4 sign-off |
| Top setup and hold WNS | at least 0 | T5 sign-off: setup met, hold -51.6 ps (fast), 93 endpoints; T6 routed (flow): +87.9 ps, +2.2 ps | T5 sign-off, T6 ECO stage |
| Slice clock pins at the top | matched at every corner | within 2 ps at slow and fast | T6, clock tree stage |
| Top registers against slice registers | within 10 ps at each corner | +8.8 ps slow, -9.7 ps fast (routed, after tuning; typical not measured) | T6, ECO stage |
| Flat timing, both levels | at least 0 | setup +15.0 ps; hold -23.4 ps (slow), -61.8 ps (fast); shift timed | F3, `make top-flat` on T5 and R4 |
| Utilization (slice) | 54% | 53.1% routed | R4 |
| Channels between slices | at most 12 um | 10.37 um | T5 |
| SLVT share | at most 35% | slice 15.9%, top 8.8% | R4, T5 (`scripts/vt_share.py`) |
| Clock skew and insertion (slice) | sign-off limits | 49 ps, 318 ps | R4 sign-off |
| IR drop | 0.5% slice, 2.0% top | slice 0.30%; top VSS 6.17% on T5 (fails), 0.77% estimated with the grid fix | R4, T5 sign-off, record T5 IR |
| DRC, LVS | the kit's rules | slice 0 markers, LVS passes; top LVS passes | R4, T5 sign-off |

## Open items

- The slice accepts 250 updates per 1,000 cycles when every core is
  backlogged (requirement 500). Each SET to a new word needs a read and a
  write of the single-port u_pending, and updates and TAKEs alternate in one
  slot. Three schemes within the 19 SRAMs reached at most 380 in the model
  (record M1), so the RTL is unchanged. While this run fails, the slice's
  coverage, mutants and gate-level simulation are open (`signoff/pending`).
- The top is not signed off: T6 is at GDS and must be signed off. Its 19 routed slew misses (u_notify and one 16-gate fan-out)
  need a repair, since repair_design on the routed database stops on
  RSZ-0074. T5's hold, slew and VSS rows stay in `signoff/pending` until a
  sign-off run shows them gone. The typical corner's clock balance was not
  measured.
- Flat timing (F3, on T5) misses hold across the slice boundary by 61.8 ps at
  the fast corner; T6's trunk is meant to close it and has not been timed flat.
- The top's SRAM paths (`make top-sram-paths`) have been reported on T5 only.
- Top mutants: four of the 30 drawn survive the new top bench (mutant 9 is now
  caught by the exact cancel timing of the wired run). The bench's 12 runs
  took 33 to 34 s on a quiet machine and 42 s beside a routing run, against the
  40 s that sign-off asks for.
- Scan capture and ATPG have not been run. The top's LEF and Liberty views
  (`make handoff`) have so far been written only as a draft from T5, which has
  not passed sign-off.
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
| `make slice-final`, `make top-final` | each level to GDS, a database and content-hash stamp after each stage (`slice-cts`, `-grt`, `-route`, `-eco`, `-fill`, and the same for `top-`) |
| `make slice-clock`, `make slice-sram-paths` | clock skew and insertion check, SRAM path check with the collars, on the routed slice |
| `make slice-views` | the slice's LEF, GDS and Liberty per corner for the top |
| `make top-sram-paths`, `make top-power-sources-check` | SRAM path check of the routed top; the power source list in `signoff/irqd.toml` against its generator |
| `make handoff` | the views of both levels for the chip from the sign-off runs, with a manifest each (`build/handoff`) |
| `make handoff-units` | hierarchical synthesis of both levels and their cells per unit (`build/units`) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, flat timing, scan, BIST and four-state tests (hours) |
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
`doc/test_integration.rst` (scan and BIST port map).
