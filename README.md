# otterburn-irqd

The interrupt distributor for one half of a 128-core server processor. The top
level `irqd` synchronizes 256 wired lines, translates message-signaled writes,
looks up each of 2,048 shared interrupts in a SECDED-protected configuration
table, serves AHB-Lite registers and holds the BIST controller. Four hardened
redistributor slices `irqd_slice` along the south edge each keep the pending
state of 16 cores, select each core's winner against its running priority and
deliver it over a credit link to the core cluster. ASAP7, 850 MHz main clock
(SS, 0.63 V, 100 C), 500 MHz fabric clock, 19 SRAMs, memory BIST and scan.

![Routed top](doc/images/irqd_final.png)

The routed top (run T7, drawn by `make top-image-final`): the four slices
(grey blocks) along the south edge, u_config upright near the middle of the
band, the two translation tables to its north-west among the message logic,
and the line synchronizers along the north edge. Orange cells are flops, blue are
logic, green are buffers. The routed slice (run R4,
`make slice-image-final`) is `doc/images/irqd_slice_final.png`: u_pending at
the west edge, u_mirror and u_summary in the north, u_private below u_mirror,
logic in the loop column and the south strip.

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

The top is **not signed off**. Its last sign-off run, on T7, recorded in
`runs/signoff.csv`, ended in SIGNOFF FAIL with 25 checks passed, DRC (504
windows), LVS, routing, timing, clocks, crossings, bench, mutants and coverage
among them. The static drop misses its 2% limit at both supplies (VDD 2.78%,
VSS 3.09%), at the single point where the run places each slice's current.
The levels check is open under the slice's listed backlog miss. Three further
failures in that run came only from pending rows for T6's slack, slew and
record, which the run found nothing to fail under; those rows are removed.
T7 is T6's routed database (symmetric clock trunk to the four slices,
calibrated clock estimate, hold margin from the tree on, capture cells above
their slices, grid fix for the VSS drop) with the 19 routed slew misses
repaired in the ECO stage by splitting each of the two nets behind a buffer
(record T7). In that run setup is met by 87.9 ps at the slow corner and hold
by 2.2 ps at the fast corner, 17.6 ps at typical and 36.5 ps at slow, in
every mode, with no slew or capacitance miss. Flat timing of T7 with R4 (F4)
meets setup and meets hold at the slow and typical corners, and misses hold
by 5.7 ps at the fast corner on five paths into u_slice0, the worst two on
the slice's scan inputs. Flat timing also puts the slice registers about
31 ps after the top's at every corner, where the slice views put them within
10 ps; the cause of that offset has not been isolated (record T7).

The RTL is frozen at commit `f377daa` (the slice's RTL last changed in
`48ca597`); no RTL change has been made since. The figures below name the
run that gave each one; runs are listed in `runs/index.rst`, and the figures
in this file were taken at commit `83d8659` (the T7 sign-off ran on its content), with flat timing F4 from the script of `b10181a`.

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
| Mutants caught, top | 26 of 30, 14 of 20 | 29, 19 (one more proved equivalent in each draw; survivors and reasons in the verification document) | T7 sign-off |
| Coverage, lines and branches | 90% | slice 99.9%, 99.8% (R4, 11 runs); top passes | R4 and T7 sign-off |
| BIST on all 19 macros, netlist | pass, fail and first failing address of each | a stuck bit in every macro, each found at its address over AHB-Lite and the test port; fault-free run passes | `make test-bist`, R4 and T5 netlists |
| Scan chains | 40, at most 1,000 flops | slice 8 of 584; top 7 of 496 to 497 and 1 of 463 | `make test-scan`, R4 and T5 netlists |
| Slice cells | planned 40,300 (first estimate 25,000) | 39,171 placed | R4 |
| Top cells of its own | planned 25,800 (first estimate 15,000) | 25,757 (T5), 29,295 (T7, with the hold margin) | T5, T7 |
| Slice setup and hold WNS | at least 0 | +13.1 ps and +7.5 ps | R4 sign-off |
| Top setup and hold WNS | at least 0 | setup +87.9 ps (slow), hold +2.2 ps (fast), +17.6 ps (typical), +36.5 ps (slow), every mode | T7 sign-off |
| Top slew and capacitance | sign-off limits | no miss (19 on T6) | T7 sign-off |
| Slice clock pins at the top | matched at every corner | within 2 ps at slow and fast | T6, clock tree stage |
| Top registers against slice registers | within 10 ps at each corner | on the slice views: +8.8 ps slow, -9.7 ps fast (flow, after tuning); flat: -30.6 ps slow, -31.5 ps typical, -31.1 ps fast (fails, cause open) | T7 ECO stage, F4 |
| Flat timing, both levels | at least 0 | setup +12.9 ps; hold +33.4 ps (slow), +11.0 ps (typical), -5.7 ps (fast, five paths into u_slice0, fails); every mode | F4, `make top-flat` on T7 and R4 |
| Utilization (slice) | 54% | 53.1% routed | R4 |
| Channels between slices | at most 12 um | 10.37 um | T5 |
| SLVT share | at most 35% | slice 15.9%, top 8.8% | R4, T5 (`scripts/vt_share.py`) |
| Clock skew and insertion (slice) | sign-off limits | 49 ps, 318 ps | R4 sign-off |
| IR drop | 0.5% slice, 2.0% top | slice 0.30%; top VDD 2.78%, VSS 3.09% at the slices' current points (fails) | R4, T7 sign-off, record T7 |
| DRC, LVS | the kit's rules | slice 0 markers, LVS passes; top DRC (504 windows) and LVS pass | R4, T7 sign-off |

## Open items

- The slice accepts 250 updates per 1,000 cycles when every core is
  backlogged (requirement 500). Each SET to a new word needs a read and a
  write of the single-port u_pending, and updates and TAKEs alternate in one
  slot. Three schemes within the 19 SRAMs reached at most 380 in the model
  (record M1), so the RTL is unchanged. While this run fails, the slice's
  coverage, mutants and gate-level simulation are open (`signoff/pending`).
- The top is not signed off. Its static drop misses 2% at the slices'
  current points (VDD 2.78%, VSS 3.09%; T5 read almost none there), and the
  cause has not been found (record T7). The levels check stays open while
  the slice's own run is open.
- Flat timing (F4, T7 with R4) misses hold at the fast corner by 5.7 ps and
  2.7 ps on u_slice0's scan inputs from the top's scan band registers, and by
  up to 0.8 ps on three cluster 0 inputs. A hold buffer on each scan-in net
  and a hold margin on the cluster 0 input paths, in one more ECO round, are
  the planned fix; that round has not been run.
- Flat timing puts the slice registers about 31 ps after the top's registers
  at every corner, while the slice views used by the flow and by sign-off put
  them within 10 ps. The offset lies between the slice clock pin and the
  slice's first clock buffer and does not scale with the corner; its cause has
  not been found.
- The top's SRAM paths (`make top-sram-paths`) have been reported on T5 only.
- Scan capture and ATPG have not been run. The top's LEF and Liberty views
  (`make handoff`) have so far been written only as a draft from T5.
- `make signoff` has not yet been run from a clean checkout, so release 1.0
  is not made.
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
`doc/verification.rst` (bench runs and surviving mutants),
`doc/test_integration.rst` (scan and BIST port map).
