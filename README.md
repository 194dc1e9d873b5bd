# otterburn-irqd

The interrupt distributor for one half of a 128-core server processor. The top
level `irqd` synchronizes 256 wired lines, translates message-signaled writes,
looks up each of 2,048 shared interrupts in a SECDED-protected configuration
table, serves AHB-Lite registers and holds the BIST controller. Four hardened
redistributor slices `irqd_slice` along the south edge each keep the pending
state of 16 cores, select each core's winner against its running priority and
deliver it over a credit link to the core cluster. ASAP7, 850 MHz main clock
(SS, 0.63 V, 100 C), 500 MHz fabric clock, 19 SRAMs, memory BIST and scan.

![Placed slice](doc/images/irqd_slice_placed.png)

The slice after detailed placement: u_pending at the west edge, u_mirror and
u_private beside the loop column, u_summary in the north-east, logic in the
south strip (picture drawn by `make slice-image` from run P3 in `runs/`). The top's
placed picture, still with a placeholder slice abstract, is
`doc/images/irqd_placed.png` (`make top-picture`, run T1).

## Status

The design is **not signed off**. The whole RTL exists at full size and passes
both testbenches; both levels are placed on their designed floorplans. Clock
trees, routing, GDS and a full sign-off run are the next work. Bench, latency and
four-state figures below come from runs on the RTL of commit `d4a3dfc`.
The placement figures come from the runs named in `runs/index.rst` (P3 for the
slice, T1 for the top), which ran on working-tree RTL of the same afternoon and
are not yet repeated on this commit; T1 rests on a placeholder slice
abstract, so its figures are estimates.

Table 1 gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice updates per 1,000 cycles (workload) | at least 500 | 500 | slice bench, `+test=workload` |
| Set-pending to ACTIVATE, uncontended | at most 10 cycles | 5 | slice bench, `+test=workload` |
| Private set to ACTIVATE, uncontended | at most 10 cycles | 8 | slice bench, `+test=private` |
| Updates per 1,000 cycles, every core busy | stated limit | 575 | slice bench, `+test=saturate` |
| Message to slice port | at most 8 cycles | 7 | `make test-latency` |
| Control outputs known after reset | no X | none in 2,826 cycles | `make test-xprop` |
| Slice placed cells | estimate 25,000 | 56,166 | P3 (not met, see open items) |
| Top cells of its own | estimate 15,000 | 24,029 placed | T1 (not met, see open items) |
| Slice placed setup WNS, slow corner | within about 60 ps | -205.7 ps | P3 (not met) |
| Top placed setup WNS, slow corner | within about 60 ps | -112.7 ps, test port only | T1, placeholder slice (not met) |
| Placed hold WNS, fast corner | at least 0 | slice +3.8 ps, top +9.8 ps | P3, T1 |
| Utilization (slice, not yet at freeze) | 54% | 53.7% | P3 |
| Channels between slices | at most 12 um | 10.368 um | T1 |
| SLVT share (slice) | at most 35% | 15.6% | P3 |
| Scan chains | 40, at most 1,000 flops | top 8, longest 497; slice 8 of 679 to 680 flops | T1, P3 |
| IR drop, timing with parasitics, DRC, LVS | specification's | not yet run | |

## Open items

- Mutants and gate-level simulation cannot run yet. Sign-off's mutant flow
  reads the RTL with Yosys and simulates Yosys's Verilog in Verilator, which
  reads Yosys's negative-base part-selects of variable-index writes as zeros.
  The top's RTL is rewritten into constant-index loops and passes that way;
  parts of the slice are not yet. Listed in `signoff/pending` with a 'tool:'
  reason, and the plain-RTL benches stand in (record Y1).
- The slice is more than twice its cell estimate at DELIVERY_DEPTH 4. The
  parameter has not yet been set within 2 to 8 against the estimate.
- Slice placed timing misses by 205.7 ps on the SRAM loop paths (pending
  merge, mirror entry write, summary replace); the top misses by 112.7 ps on
  test-port scan paths crossing the die, which need a register per chain in the
  west test strip. Both are RTL fixes still to make.
- With all 16 cores backlogged, updates and TAKEs share the slot, so the update
  rate falls below one every two cycles. This is a limit of 19 single-port
  SRAMs with whole-word writes, stated in the specification (section 9.2).
- The top's early check finds 39 output bits of each cluster_tx_data that the
  slice drives with constants, and so have no timing arc (`signoff/pending`).
- The early check notes that the hold false paths into the synchronizers'
  first stages (`constraints/irqd.func.sdc` and `irqd.bist.sdc`, lines 123 and
  125) also cover some paths inside one clock, which still need a proof or a
  narrower target list.
- The slice's clock-tree hooks are written and not yet run.
- Cases found by the protocol models are in the specification; four of the
  five counterexamples are not yet directed bench tests.
- Coverage, the clock trees, routing, GDS, the hand-off views and a full
  sign-off run have not been done.

## Use

The project needs the installed tools: `signoff` (the project's sign-off
command), OpenROAD with its flow scripts, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, model tests, both benches with mutants, latency, four-state test, slice flow through global placement, floorplan check, early sign-off of both levels |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make model` | the Murphi protocol and pipeline models (outside CI) |
| `signoff run signoff/irqd_slice.toml` | sign-off of a level |

`build/` holds every result; make it a link to a folder outside the checkout.

## Documents

`doc/specification.rst` (the specification with floorplan and clocking),
`doc/interface.rst` (ports, messages and registers), `doc/budgets.rst`,
`doc/design_review.rst`, `doc/protocol_models.rst`, `doc/integration.rst`.
