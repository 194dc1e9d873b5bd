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

The routed slice (run R3): u_pending at the west edge, u_mirror and u_summary
in the north, u_private below u_mirror, logic in the loop column and the south
strip. Orange cells are flops, blue are logic, green are buffers (drawn by
`make slice-image-final`). The routed top (run T4, `make top-image-final`) is
`doc/images/irqd_final.png`: the four slices along the south edge, u_config
upright near the middle of the band, the translation tables beside the message
logic and the line synchronizers along the north edge.

## Status

The design is **not signed off**. The RTL is frozen at commit `f377daa` (the
slice's RTL last changed in `48ca597`); from there on an RTL change needs a
reason from a report, a review or a failing test. Both levels have been taken to
GDS by `make`. The slice's full sign-off run on R3 passes 27 checks and fails
slack (setup -45.0 ps) and record; the top has been routed (T4) and its full
sign-off run has not ended in time to be reported. The
figures below name the run that gave each one; runs are listed in
`runs/index.rst`. Bench, mutant and coverage figures come from the frozen RTL.

Table 1 gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice updates per 1,000 cycles (workload) | at least 500 | 500 | slice bench, `+test=workload` |
| Set-pending to ACTIVATE, uncontended | at most 10 cycles | 5 | slice bench, `+test=workload` |
| Private set to ACTIVATE, uncontended | at most 10 cycles | 8 | slice bench, `+test=private` |
| Updates per 1,000 cycles, every core busy | stated limit | 570 | slice bench, `+test=saturate` |
| Message to slice port | at most 8 cycles | 7 | `make test-latency` |
| Control outputs known after reset | no X | none | `make test-xprop` |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27, 19 | `signoff --only mutants` |
| Mutants caught, top | 26 of 30, 14 of 20 | 25 (not met), 19 | `signoff --only mutants` |
| Coverage, lines and branches | 90% | slice 99.9%, 99.8%; top 96.3%, 95.7% | `signoff --only coverage` |
| BIST on all 19 macros, netlist | pass, first failing address | pass; stuck bit found at its address | `make test-bist`, R1 and T3 netlists |
| Scan chains | 40, at most 1,000 flops | slice 8 of 584; top 7 of 496 to 497 and 1 of 463 | `make test-scan` (P6 and T3 netlists) |
| Slice placed cells | estimate 25,000 | 39,171 routed (depth 2) | R3 |
| Top cells of its own | estimate 15,000 | 27,460 after global route | T4 |
| Slice setup WNS, slow corner | at least 0 | -45.0 ps routed (+12.2 ps after a Vt-swap ECO that opened 15 nets, undone) | R3 |
| Slice hold WNS, fast corner | at least 0 | +5.7 ps routed | R3 |
| Top setup and hold WNS | at least 0 | -9.0 ps and -69.4 ps routed; its ECO did not finish | T4 |
| Utilization (slice) | 54% | 53.1% routed | R3 |
| Channels between slices | at most 12 um | 10.37 um | T4 |
| SLVT share (slice) | at most 35% | 15.9% | R3 |
| IR drop | 0.5% slice, 2.0% top | slice 0.30%; top not yet run | R3 |
| DRC, LVS | the kit's rules | slice 0 DRC markers, LVS passes; top not yet judged | R3 |

## Open items

- The top's mutant check catches 25 of 30 mutants over all modules (bar 26).
  The survivors need four updates stored in one slice's queue or two queued
  slot notifications, showed no effect at the ports, or change only
  write-back timing (`signoff/pending`).
- The slice is above its cell estimate at every accepted delivery queue depth
  (40,819 cells after synthesis at depth 2), and the top's own cells are above
  theirs; about half of the top is the 256 wired-line synchronizers with
  change detect.
- With all 16 cores backlogged, updates and TAKEs share the slot, so the update
  rate falls below one every two cycles. This is a limit of 19 single-port
  SRAMs with whole-word writes, stated in the specification (section 9.2). The
  backlogged case is not yet a run of its own.
- Flat timing across both levels has no result yet: `make top-flat` stops
  because 15 nets a slice copy had no parasitics in the SPEF of the slice's
  ECO database, whose ECO was then undone. The top's full sign-off run on T4
  was started and had not ended; its finished checks failed structure and
  crossings (since fixed in the configuration, not rerun) and gate-level
  simulation, where a slice assertion fires from the random start state before
  reset (`signoff/pending`).
- The slice misses setup by 45.0 ps after routing (R3): the extracted tree
  brings the capture clock of the direct-delivery entries 43 ps earlier than
  global route estimated. A Vt-swap ECO met it (+12.2 ps) but opened the 15
  nets on the swapped cells, so it was undone; the ECO stage now routes those
  nets again, which has not yet been run (record R3).
- The top misses hold by 69.4 ps at the fast corner after routing (T4); the
  slices' registers see the clock about 150 ps after the top's mean, because
  the tree reaches the slice clock pins no earlier than about 620 ps.
- The slice's sign-off run on R1 failed IR drop, DRC (V1.S.3 at the grid's via
  stacks), slew on one net and the reserved link bits (record R1); R3 passes
  all four.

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
