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

The slice is **signed off**: `signoff run signoff/irqd_slice.toml` ends in
SIGNOFF PASS on run R4 (commit `4c18227`, its record rows in
`runs/signoff.csv`). The top is **not signed off**. It is routed to GDS (run
T5) with no router violation and meets setup, but it misses hold by about
60 ps at the fast corner on the cluster 3 inputs into u_slice3, and its ECO
did not finish. The top's full sign-off run on T5 ended in SIGNOFF FAIL: 23 checks pass (LVS, gate-level simulation, mutants, crossings, clocks, routing among them), hold and record are open, and IR drop, the slew limit and the levels check fail. The RTL is frozen at commit `f377daa`
(the slice's RTL last changed in `48ca597`); from there on an RTL change needs
a reason from a report, a review or a failing test, and none has been made.
The figures below name the run that gave each one; runs are listed in
`runs/index.rst`, and the figures in this file were taken at commit
`f67e165`.

Table 1 gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice updates per 1,000 cycles (workload) | at least 500 | 500 | slice bench, `+test=workload` (R4 sign-off) |
| Set-pending to ACTIVATE, uncontended | at most 10 cycles | 5 | slice bench, `+test=workload` |
| Private set to ACTIVATE, uncontended | at most 10 cycles | 8 | slice bench, `+test=private` |
| Updates per 1,000 cycles, every core busy | stated limit | 570 | slice bench, `+test=saturate` |
| Message to slice port | at most 8 cycles | 7 | `make test-latency` |
| Control outputs known after reset | no X | none | `make test-xprop` |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27, 19 | R4 sign-off |
| Mutants caught, top | 26 of 30, 14 of 20 | 26, 19 | `signoff --only mutants` on the frozen RTL |
| Coverage, lines and branches | 90% | slice 99.9%, 99.8%; top passes (T5 sign-off) | R4 and T5 sign-off |
| BIST on all 19 macros, netlist | pass, first failing address | pass in 20,679 cycles; stuck bit found at its address | `make test-bist`, R4 and T5 netlists |
| Scan chains | 40, at most 1,000 flops | slice 8 of 584; top 7 of 496 to 497 and 1 of 463 | `make test-scan`, R4 and T5 netlists |
| Slice placed cells | estimate 25,000 | 39,171 (depth 2) | R4 |
| Top cells of its own | estimate 15,000 | 25,757 | T5 |
| Slice setup and hold WNS | at least 0 | +13.1 ps and +7.5 ps | R4 sign-off |
| Top setup and hold WNS | at least 0 | setup met; hold -51.6 ps (fast), 93 endpoints | T5 sign-off |
| Flat timing, both levels | at least 0 | setup +15.0 ps; hold -3.7 ps (slow), -38.0 ps (fast) | F2, `make top-flat` |
| Utilization (slice) | 54% | 53.1% routed | R4 |
| Channels between slices | at most 12 um | 10.37 um | T5 |
| SLVT share | at most 35% | slice 15.9%, top 8.8% | R4, T5 (`scripts/vt_share.py`) |
| Clock skew and insertion (slice) | sign-off limits | 49 ps, 318 ps | R4 sign-off |
| IR drop | 0.5% slice, 2.0% top | slice 0.30%; top VSS 6.17% from the bump sites (fails), VDD passes | R4, T5 sign-off |
| DRC, LVS | the kit's rules | slice 0 markers, LVS passes; top: deck on 504 of 2,516 windows with no judged marker, LVS passes | R4, T5 sign-off |

## Open items

- The top misses hold at the fast corner on the cluster 3 inputs into
  u_slice3 (-59.6 ps in the flow's report, record T5). u_slice3's registers
  see main_clk about 53 ps after the top's mean at the fast corner, and the
  derates on the unshared tree cost another 45 ps. The ECO that buffered them
  was stopped in detailed routing at 95 violations, to give the sign-off run
  the memory it needed. A hold margin on these inputs before routing, or a
  trunk balanced at the fast corner as well, is the next step.
- The top's 23 nets from its inverters into u_slice3's update pins reach
  434 ps of slew at the slow corner after routing (limit 320 ps), though none
  missed at global route; the ECO's repair_design stopped on RSZ-0074.
- The top's VSS drop from the bump sites is 6.17% (limit 2%), at the slice
  trunk delay buffers above u_slice3; the sign-off levels check did not match
  the slice GDS of the views folder to the slice's passing run. Both are listed
  in `signoff/pending` and not yet traced.
- Flat timing fails its two shift-mode sessions: in sta, the 1,904 registers
  of each slice copy behind the bank clock gates, whose SE test_mode holds at
  1, see no rising edge, so their shift paths go untimed by the project's
  script. The slice's sign-off times them. Flat timing also counts the slices'
  registers in the port budgets' reference, which the top's own timing does
  not, so port-path figures differ between the two (record F1).
- The slice is above its cell estimate at every accepted delivery queue depth
  (40,291 cells after synthesis at depth 2), and the top's own cells are above
  theirs; about half of the top is the 256 wired-line synchronizers with
  change detect.
- With all 16 cores backlogged, updates and TAKEs share the slot, so the update
  rate falls below one every two cycles. This is a limit of 19 single-port
  SRAMs with whole-word writes, stated in the specification (section 9.2). The
  backlogged case is not yet a run of its own.
- Top mutants: four of the 30 survive (a private candidate bit and the mirror
  sweep enable show no effect at the ports, and two change only write-back
  timing); in control logic the slot FIFO of slice 0 needs two queued slot
  notifications, which the ports do not seem able to make. The top bench's 12
  runs take about 40 to 44 s, over the 40 s that sign-off asks for.
- While TAKEs keep coming, a private update at the head of a slice's update
  queue waits, and the shared updates behind it wait too; the specification
  gives no bound on that wait.
- Scan capture and ATPG have not been run. The top has no LEF or Liberty view
  of its own yet.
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
