# ============================================================================
# irqd.toml : sign-off configuration of the top level irqd
# ============================================================================
include = "signoff/irqd.limits.toml"
design  = "designs/irqd.json"

# The top's layout, four slices and 19 SRAMs, takes several times a block's
# tool time
patience = 4

# Build folders, by default the project's own. A run elsewhere names its
# folders with -D top_build=... -D slice_views=... -D slice_report=...
[vars]
top_build    = "build/irqd"
slice_views  = "build/irqd_slice/views"
slice_report = "build/signoff/irqd_slice/report.json"

[files]
synth = "$top_build/1_2_yosys.v"
odb   = "$top_build/6_final.odb"
gds   = "$top_build/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_2048x39"
model = ["models/sram/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/sram/fakeram7_256x32.v"]

# Slice SRAMs, named at both levels
[[macro]]
name  = "fakeram_256x128"
model = ["models/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/sram/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/sram/fakeram7_128x64.v"]

[[macro]]
name   = "irqd_slice"
lef    = "$slice_views/irqd_slice.lef"
gds    = "$slice_views/irqd_slice.gds"
lib    = { slow = "$slice_views/irqd_slice_slow.lib", typical = "$slice_views/irqd_slice_typical.lib", fast = "$slice_views/irqd_slice_fast.lib" }
report = "$slice_report"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/irqd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irqd.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/irqd.bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets while shifting
# ----------------------------------------------------------------------------
# The specification budgets the functional ports in the functional and BIST
# modes only. Shift mode keeps the same budgets against its 10 ns clocks, so
# that every port stays constrained in every mode.
[[timing.port]]
name      = "cluster*"
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "msg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["wired_irq"]
reason = "outside lines, asynchronous by the specification; two stages per line in u_line_sync"

[[crossing]]
scheme = "reset"
from   = ["main_rst_n", "fabric_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous resets, each released through a reset synchronizer in every clock domain that it clears"

[[crossing]]
scheme = "other"
from   = ["main_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "in test the reset synchronizers are bypassed and the pins drive the logic directly, with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_msg_fifo.u_write_pointer_sync.data_in*", "u_msg_fifo.read_gray*", "u_msg_fifo.read_binary[3]"]
reason = "Gray pointers of the message FIFO; synthesis merges the read pointer's Gray MSB with the equal binary MSB"

[[crossing]]
scheme = "qualified"
from   = ["u_msg_fifo.storage*"]
reason = "FIFO entries, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_handshake.request_toggle*", "u_register_handshake.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_register_handshake.request_held*", "u_register_handshake.response_held*"]
reason = "register request and response, held until the toggle that announces them has been synchronized"

[[crossing]]
scheme = "synchroniser"
from   = ["ingress_open*", "main_ready*", "bist_any_fail*", "bist_run_done*", "bist_marching*", "init_done*"]
reason = "main-domain status levels read by the fabric-domain STATUS register"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cluster*_tx_data*"]
reason = "tx flit bits [63:61] and [35:0] are unused by every tx flit type and sent as zeros"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite: only htrans[1] tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { test_scan_enable = 0, test_mode = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the top's chains 32 to 39 stitched after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bump sites are 16 um pads, 54 um apart on each rail, VDD and VSS in a
# checkerboard. Each pad lands on the two M9 straps of its net beneath it,
# fed at three points on each. flow/irqd/bumps.tcl puts the layout's bump pins
# on the same sites.
[power]
mode = "func"

# Generated by flow/irqd/power_sources.py from the outline, the grid in
# pdn.tcl and the bump map. make top-power-sources rewrites it.
[power.sources]
VDD = [
  ["M9", 19.44, 22.0], ["M9", 19.44, 27.0], ["M9", 19.44, 32.0], ["M9", 30.24, 22.0], ["M9", 30.24, 27.0], ["M9", 30.24, 32.0],
  ["M9", 19.44, 76.0], ["M9", 19.44, 81.0], ["M9", 19.44, 86.0], ["M9", 30.24, 76.0], ["M9", 30.24, 81.0], ["M9", 30.24, 86.0],
  ["M9", 19.44, 130.0], ["M9", 19.44, 135.0], ["M9", 19.44, 140.0], ["M9", 30.24, 130.0], ["M9", 30.24, 135.0], ["M9", 30.24, 140.0],
  ["M9", 19.44, 184.0], ["M9", 19.44, 189.0], ["M9", 19.44, 194.0], ["M9", 30.24, 184.0], ["M9", 30.24, 189.0], ["M9", 30.24, 194.0],
  ["M9", 19.44, 238.0], ["M9", 19.44, 243.0], ["M9", 19.44, 248.0], ["M9", 30.24, 238.0], ["M9", 30.24, 243.0], ["M9", 30.24, 248.0],
  ["M9", 19.44, 292.0], ["M9", 19.44, 297.0], ["M9", 19.44, 302.0], ["M9", 30.24, 292.0], ["M9", 30.24, 297.0], ["M9", 30.24, 302.0],
  ["M9", 73.44, 22.0], ["M9", 73.44, 27.0], ["M9", 73.44, 32.0], ["M9", 84.24, 22.0], ["M9", 84.24, 27.0], ["M9", 84.24, 32.0],
  ["M9", 73.44, 76.0], ["M9", 73.44, 81.0], ["M9", 73.44, 86.0], ["M9", 84.24, 76.0], ["M9", 84.24, 81.0], ["M9", 84.24, 86.0],
  ["M9", 73.44, 130.0], ["M9", 73.44, 135.0], ["M9", 73.44, 140.0], ["M9", 84.24, 130.0], ["M9", 84.24, 135.0], ["M9", 84.24, 140.0],
  ["M9", 73.44, 184.0], ["M9", 73.44, 189.0], ["M9", 73.44, 194.0], ["M9", 84.24, 184.0], ["M9", 84.24, 189.0], ["M9", 84.24, 194.0],
  ["M9", 73.44, 238.0], ["M9", 73.44, 243.0], ["M9", 73.44, 248.0], ["M9", 84.24, 238.0], ["M9", 84.24, 243.0], ["M9", 84.24, 248.0],
  ["M9", 73.44, 292.0], ["M9", 73.44, 297.0], ["M9", 73.44, 302.0], ["M9", 84.24, 292.0], ["M9", 84.24, 297.0], ["M9", 84.24, 302.0],
  ["M9", 127.44, 22.0], ["M9", 127.44, 27.0], ["M9", 127.44, 32.0], ["M9", 138.24, 22.0], ["M9", 138.24, 27.0], ["M9", 138.24, 32.0],
  ["M9", 127.44, 76.0], ["M9", 127.44, 81.0], ["M9", 127.44, 86.0], ["M9", 138.24, 76.0], ["M9", 138.24, 81.0], ["M9", 138.24, 86.0],
  ["M9", 127.44, 130.0], ["M9", 127.44, 135.0], ["M9", 127.44, 140.0], ["M9", 138.24, 130.0], ["M9", 138.24, 135.0], ["M9", 138.24, 140.0],
  ["M9", 127.44, 184.0], ["M9", 127.44, 189.0], ["M9", 127.44, 194.0], ["M9", 138.24, 184.0], ["M9", 138.24, 189.0], ["M9", 138.24, 194.0],
  ["M9", 127.44, 238.0], ["M9", 127.44, 243.0], ["M9", 127.44, 248.0], ["M9", 138.24, 238.0], ["M9", 138.24, 243.0], ["M9", 138.24, 248.0],
  ["M9", 127.44, 292.0], ["M9", 127.44, 297.0], ["M9", 127.44, 302.0], ["M9", 138.24, 292.0], ["M9", 138.24, 297.0], ["M9", 138.24, 302.0],
  ["M9", 181.44, 22.0], ["M9", 181.44, 27.0], ["M9", 181.44, 32.0], ["M9", 192.24, 22.0], ["M9", 192.24, 27.0], ["M9", 192.24, 32.0],
  ["M9", 181.44, 76.0], ["M9", 181.44, 81.0], ["M9", 181.44, 86.0], ["M9", 192.24, 76.0], ["M9", 192.24, 81.0], ["M9", 192.24, 86.0],
  ["M9", 181.44, 130.0], ["M9", 181.44, 135.0], ["M9", 181.44, 140.0], ["M9", 192.24, 130.0], ["M9", 192.24, 135.0], ["M9", 192.24, 140.0],
  ["M9", 181.44, 184.0], ["M9", 181.44, 189.0], ["M9", 181.44, 194.0], ["M9", 192.24, 184.0], ["M9", 192.24, 189.0], ["M9", 192.24, 194.0],
  ["M9", 181.44, 238.0], ["M9", 181.44, 243.0], ["M9", 181.44, 248.0], ["M9", 192.24, 238.0], ["M9", 192.24, 243.0], ["M9", 192.24, 248.0],
  ["M9", 181.44, 292.0], ["M9", 181.44, 297.0], ["M9", 181.44, 302.0], ["M9", 192.24, 292.0], ["M9", 192.24, 297.0], ["M9", 192.24, 302.0],
  ["M9", 235.44, 22.0], ["M9", 235.44, 27.0], ["M9", 235.44, 32.0], ["M9", 246.24, 22.0], ["M9", 246.24, 27.0], ["M9", 246.24, 32.0],
  ["M9", 235.44, 76.0], ["M9", 235.44, 81.0], ["M9", 235.44, 86.0], ["M9", 246.24, 76.0], ["M9", 246.24, 81.0], ["M9", 246.24, 86.0],
  ["M9", 235.44, 130.0], ["M9", 235.44, 135.0], ["M9", 235.44, 140.0], ["M9", 246.24, 130.0], ["M9", 246.24, 135.0], ["M9", 246.24, 140.0],
  ["M9", 235.44, 184.0], ["M9", 235.44, 189.0], ["M9", 235.44, 194.0], ["M9", 246.24, 184.0], ["M9", 246.24, 189.0], ["M9", 246.24, 194.0],
  ["M9", 235.44, 238.0], ["M9", 235.44, 243.0], ["M9", 235.44, 248.0], ["M9", 246.24, 238.0], ["M9", 246.24, 243.0], ["M9", 246.24, 248.0],
  ["M9", 235.44, 292.0], ["M9", 235.44, 297.0], ["M9", 235.44, 302.0], ["M9", 246.24, 292.0], ["M9", 246.24, 297.0], ["M9", 246.24, 302.0],
  ["M9", 289.44, 22.0], ["M9", 289.44, 27.0], ["M9", 289.44, 32.0], ["M9", 300.24, 22.0], ["M9", 300.24, 27.0], ["M9", 300.24, 32.0],
  ["M9", 289.44, 76.0], ["M9", 289.44, 81.0], ["M9", 289.44, 86.0], ["M9", 300.24, 76.0], ["M9", 300.24, 81.0], ["M9", 300.24, 86.0],
  ["M9", 289.44, 130.0], ["M9", 289.44, 135.0], ["M9", 289.44, 140.0], ["M9", 300.24, 130.0], ["M9", 300.24, 135.0], ["M9", 300.24, 140.0],
  ["M9", 289.44, 184.0], ["M9", 289.44, 189.0], ["M9", 289.44, 194.0], ["M9", 300.24, 184.0], ["M9", 300.24, 189.0], ["M9", 300.24, 194.0],
  ["M9", 289.44, 238.0], ["M9", 289.44, 243.0], ["M9", 289.44, 248.0], ["M9", 300.24, 238.0], ["M9", 300.24, 243.0], ["M9", 300.24, 248.0],
  ["M9", 289.44, 292.0], ["M9", 289.44, 297.0], ["M9", 289.44, 302.0], ["M9", 300.24, 292.0], ["M9", 300.24, 297.0], ["M9", 300.24, 302.0],
  ["M9", 343.44, 22.0], ["M9", 343.44, 27.0], ["M9", 343.44, 32.0], ["M9", 354.24, 22.0], ["M9", 354.24, 27.0], ["M9", 354.24, 32.0],
  ["M9", 343.44, 76.0], ["M9", 343.44, 81.0], ["M9", 343.44, 86.0], ["M9", 354.24, 76.0], ["M9", 354.24, 81.0], ["M9", 354.24, 86.0],
  ["M9", 343.44, 130.0], ["M9", 343.44, 135.0], ["M9", 343.44, 140.0], ["M9", 354.24, 130.0], ["M9", 354.24, 135.0], ["M9", 354.24, 140.0],
  ["M9", 343.44, 184.0], ["M9", 343.44, 189.0], ["M9", 343.44, 194.0], ["M9", 354.24, 184.0], ["M9", 354.24, 189.0], ["M9", 354.24, 194.0],
  ["M9", 343.44, 238.0], ["M9", 343.44, 243.0], ["M9", 343.44, 248.0], ["M9", 354.24, 238.0], ["M9", 354.24, 243.0], ["M9", 354.24, 248.0],
  ["M9", 343.44, 292.0], ["M9", 343.44, 297.0], ["M9", 343.44, 302.0], ["M9", 354.24, 292.0], ["M9", 354.24, 297.0], ["M9", 354.24, 302.0],
  ["M9", 397.44, 22.0], ["M9", 397.44, 27.0], ["M9", 397.44, 32.0], ["M9", 408.24, 22.0], ["M9", 408.24, 27.0], ["M9", 408.24, 32.0],
  ["M9", 397.44, 76.0], ["M9", 397.44, 81.0], ["M9", 397.44, 86.0], ["M9", 408.24, 76.0], ["M9", 408.24, 81.0], ["M9", 408.24, 86.0],
  ["M9", 397.44, 130.0], ["M9", 397.44, 135.0], ["M9", 397.44, 140.0], ["M9", 408.24, 130.0], ["M9", 408.24, 135.0], ["M9", 408.24, 140.0],
  ["M9", 397.44, 184.0], ["M9", 397.44, 189.0], ["M9", 397.44, 194.0], ["M9", 408.24, 184.0], ["M9", 408.24, 189.0], ["M9", 408.24, 194.0],
  ["M9", 397.44, 238.0], ["M9", 397.44, 243.0], ["M9", 397.44, 248.0], ["M9", 408.24, 238.0], ["M9", 408.24, 243.0], ["M9", 408.24, 248.0],
  ["M9", 397.44, 292.0], ["M9", 397.44, 297.0], ["M9", 397.44, 302.0], ["M9", 408.24, 292.0], ["M9", 408.24, 297.0], ["M9", 408.24, 302.0],
  ["M9", 451.44, 22.0], ["M9", 451.44, 27.0], ["M9", 451.44, 32.0], ["M9", 462.24, 22.0], ["M9", 462.24, 27.0], ["M9", 462.24, 32.0],
  ["M9", 451.44, 76.0], ["M9", 451.44, 81.0], ["M9", 451.44, 86.0], ["M9", 462.24, 76.0], ["M9", 462.24, 81.0], ["M9", 462.24, 86.0],
  ["M9", 451.44, 130.0], ["M9", 451.44, 135.0], ["M9", 451.44, 140.0], ["M9", 462.24, 130.0], ["M9", 462.24, 135.0], ["M9", 462.24, 140.0],
  ["M9", 451.44, 184.0], ["M9", 451.44, 189.0], ["M9", 451.44, 194.0], ["M9", 462.24, 184.0], ["M9", 462.24, 189.0], ["M9", 462.24, 194.0],
  ["M9", 451.44, 238.0], ["M9", 451.44, 243.0], ["M9", 451.44, 248.0], ["M9", 462.24, 238.0], ["M9", 462.24, 243.0], ["M9", 462.24, 248.0],
  ["M9", 451.44, 292.0], ["M9", 451.44, 297.0], ["M9", 451.44, 302.0], ["M9", 462.24, 292.0], ["M9", 462.24, 297.0], ["M9", 462.24, 302.0],
  ["M9", 505.44, 22.0], ["M9", 505.44, 27.0], ["M9", 505.44, 32.0], ["M9", 516.24, 22.0], ["M9", 516.24, 27.0], ["M9", 516.24, 32.0],
  ["M9", 505.44, 76.0], ["M9", 505.44, 81.0], ["M9", 505.44, 86.0], ["M9", 516.24, 76.0], ["M9", 516.24, 81.0], ["M9", 516.24, 86.0],
  ["M9", 505.44, 130.0], ["M9", 505.44, 135.0], ["M9", 505.44, 140.0], ["M9", 516.24, 130.0], ["M9", 516.24, 135.0], ["M9", 516.24, 140.0],
  ["M9", 505.44, 184.0], ["M9", 505.44, 189.0], ["M9", 505.44, 194.0], ["M9", 516.24, 184.0], ["M9", 516.24, 189.0], ["M9", 516.24, 194.0],
  ["M9", 505.44, 238.0], ["M9", 505.44, 243.0], ["M9", 505.44, 248.0], ["M9", 516.24, 238.0], ["M9", 516.24, 243.0], ["M9", 516.24, 248.0],
  ["M9", 505.44, 292.0], ["M9", 505.44, 297.0], ["M9", 505.44, 302.0], ["M9", 516.24, 292.0], ["M9", 516.24, 297.0], ["M9", 516.24, 302.0],
  ["M9", 559.44, 22.0], ["M9", 559.44, 27.0], ["M9", 559.44, 32.0], ["M9", 570.24, 22.0], ["M9", 570.24, 27.0], ["M9", 570.24, 32.0],
  ["M9", 559.44, 76.0], ["M9", 559.44, 81.0], ["M9", 559.44, 86.0], ["M9", 570.24, 76.0], ["M9", 570.24, 81.0], ["M9", 570.24, 86.0],
  ["M9", 559.44, 130.0], ["M9", 559.44, 135.0], ["M9", 559.44, 140.0], ["M9", 570.24, 130.0], ["M9", 570.24, 135.0], ["M9", 570.24, 140.0],
  ["M9", 559.44, 184.0], ["M9", 559.44, 189.0], ["M9", 559.44, 194.0], ["M9", 570.24, 184.0], ["M9", 570.24, 189.0], ["M9", 570.24, 194.0],
  ["M9", 559.44, 238.0], ["M9", 559.44, 243.0], ["M9", 559.44, 248.0], ["M9", 570.24, 238.0], ["M9", 570.24, 243.0], ["M9", 570.24, 248.0],
  ["M9", 559.44, 292.0], ["M9", 559.44, 297.0], ["M9", 559.44, 302.0], ["M9", 570.24, 292.0], ["M9", 570.24, 297.0], ["M9", 570.24, 302.0],
  ["M9", 613.44, 22.0], ["M9", 613.44, 27.0], ["M9", 613.44, 32.0], ["M9", 624.24, 22.0], ["M9", 624.24, 27.0], ["M9", 624.24, 32.0],
  ["M9", 613.44, 76.0], ["M9", 613.44, 81.0], ["M9", 613.44, 86.0], ["M9", 624.24, 76.0], ["M9", 624.24, 81.0], ["M9", 624.24, 86.0],
  ["M9", 613.44, 130.0], ["M9", 613.44, 135.0], ["M9", 613.44, 140.0], ["M9", 624.24, 130.0], ["M9", 624.24, 135.0], ["M9", 624.24, 140.0],
  ["M9", 613.44, 184.0], ["M9", 613.44, 189.0], ["M9", 613.44, 194.0], ["M9", 624.24, 184.0], ["M9", 624.24, 189.0], ["M9", 624.24, 194.0],
  ["M9", 613.44, 238.0], ["M9", 613.44, 243.0], ["M9", 613.44, 248.0], ["M9", 624.24, 238.0], ["M9", 624.24, 243.0], ["M9", 624.24, 248.0],
  ["M9", 613.44, 292.0], ["M9", 613.44, 297.0], ["M9", 613.44, 302.0], ["M9", 624.24, 292.0], ["M9", 624.24, 297.0], ["M9", 624.24, 302.0],
  ["M9", 667.44, 22.0], ["M9", 667.44, 27.0], ["M9", 667.44, 32.0], ["M9", 678.24, 22.0], ["M9", 678.24, 27.0], ["M9", 678.24, 32.0],
  ["M9", 667.44, 76.0], ["M9", 667.44, 81.0], ["M9", 667.44, 86.0], ["M9", 678.24, 76.0], ["M9", 678.24, 81.0], ["M9", 678.24, 86.0],
  ["M9", 667.44, 130.0], ["M9", 667.44, 135.0], ["M9", 667.44, 140.0], ["M9", 678.24, 130.0], ["M9", 678.24, 135.0], ["M9", 678.24, 140.0],
  ["M9", 667.44, 184.0], ["M9", 667.44, 189.0], ["M9", 667.44, 194.0], ["M9", 678.24, 184.0], ["M9", 678.24, 189.0], ["M9", 678.24, 194.0],
  ["M9", 667.44, 238.0], ["M9", 667.44, 243.0], ["M9", 667.44, 248.0], ["M9", 678.24, 238.0], ["M9", 678.24, 243.0], ["M9", 678.24, 248.0],
  ["M9", 667.44, 292.0], ["M9", 667.44, 297.0], ["M9", 667.44, 302.0], ["M9", 678.24, 292.0], ["M9", 678.24, 297.0], ["M9", 678.24, 302.0],
]
VSS = [
  ["M9", 46.44, 49.0], ["M9", 46.44, 54.0], ["M9", 46.44, 59.0], ["M9", 57.24, 49.0], ["M9", 57.24, 54.0], ["M9", 57.24, 59.0],
  ["M9", 46.44, 103.0], ["M9", 46.44, 108.0], ["M9", 46.44, 113.0], ["M9", 57.24, 103.0], ["M9", 57.24, 108.0], ["M9", 57.24, 113.0],
  ["M9", 46.44, 157.0], ["M9", 46.44, 162.0], ["M9", 46.44, 167.0], ["M9", 57.24, 157.0], ["M9", 57.24, 162.0], ["M9", 57.24, 167.0],
  ["M9", 46.44, 211.0], ["M9", 46.44, 216.0], ["M9", 46.44, 221.0], ["M9", 57.24, 211.0], ["M9", 57.24, 216.0], ["M9", 57.24, 221.0],
  ["M9", 46.44, 265.0], ["M9", 46.44, 270.0], ["M9", 46.44, 275.0], ["M9", 57.24, 265.0], ["M9", 57.24, 270.0], ["M9", 57.24, 275.0],
  ["M9", 100.44, 49.0], ["M9", 100.44, 54.0], ["M9", 100.44, 59.0], ["M9", 111.24, 49.0], ["M9", 111.24, 54.0], ["M9", 111.24, 59.0],
  ["M9", 100.44, 103.0], ["M9", 100.44, 108.0], ["M9", 100.44, 113.0], ["M9", 111.24, 103.0], ["M9", 111.24, 108.0], ["M9", 111.24, 113.0],
  ["M9", 100.44, 157.0], ["M9", 100.44, 162.0], ["M9", 100.44, 167.0], ["M9", 111.24, 157.0], ["M9", 111.24, 162.0], ["M9", 111.24, 167.0],
  ["M9", 100.44, 211.0], ["M9", 100.44, 216.0], ["M9", 100.44, 221.0], ["M9", 111.24, 211.0], ["M9", 111.24, 216.0], ["M9", 111.24, 221.0],
  ["M9", 100.44, 265.0], ["M9", 100.44, 270.0], ["M9", 100.44, 275.0], ["M9", 111.24, 265.0], ["M9", 111.24, 270.0], ["M9", 111.24, 275.0],
  ["M9", 154.44, 49.0], ["M9", 154.44, 54.0], ["M9", 154.44, 59.0], ["M9", 165.24, 49.0], ["M9", 165.24, 54.0], ["M9", 165.24, 59.0],
  ["M9", 154.44, 103.0], ["M9", 154.44, 108.0], ["M9", 154.44, 113.0], ["M9", 165.24, 103.0], ["M9", 165.24, 108.0], ["M9", 165.24, 113.0],
  ["M9", 154.44, 157.0], ["M9", 154.44, 162.0], ["M9", 154.44, 167.0], ["M9", 165.24, 157.0], ["M9", 165.24, 162.0], ["M9", 165.24, 167.0],
  ["M9", 154.44, 211.0], ["M9", 154.44, 216.0], ["M9", 154.44, 221.0], ["M9", 165.24, 211.0], ["M9", 165.24, 216.0], ["M9", 165.24, 221.0],
  ["M9", 154.44, 265.0], ["M9", 154.44, 270.0], ["M9", 154.44, 275.0], ["M9", 165.24, 265.0], ["M9", 165.24, 270.0], ["M9", 165.24, 275.0],
  ["M9", 208.44, 49.0], ["M9", 208.44, 54.0], ["M9", 208.44, 59.0], ["M9", 219.24, 49.0], ["M9", 219.24, 54.0], ["M9", 219.24, 59.0],
  ["M9", 208.44, 103.0], ["M9", 208.44, 108.0], ["M9", 208.44, 113.0], ["M9", 219.24, 103.0], ["M9", 219.24, 108.0], ["M9", 219.24, 113.0],
  ["M9", 208.44, 157.0], ["M9", 208.44, 162.0], ["M9", 208.44, 167.0], ["M9", 219.24, 157.0], ["M9", 219.24, 162.0], ["M9", 219.24, 167.0],
  ["M9", 208.44, 211.0], ["M9", 208.44, 216.0], ["M9", 208.44, 221.0], ["M9", 219.24, 211.0], ["M9", 219.24, 216.0], ["M9", 219.24, 221.0],
  ["M9", 208.44, 265.0], ["M9", 208.44, 270.0], ["M9", 208.44, 275.0], ["M9", 219.24, 265.0], ["M9", 219.24, 270.0], ["M9", 219.24, 275.0],
  ["M9", 262.44, 49.0], ["M9", 262.44, 54.0], ["M9", 262.44, 59.0], ["M9", 273.24, 49.0], ["M9", 273.24, 54.0], ["M9", 273.24, 59.0],
  ["M9", 262.44, 103.0], ["M9", 262.44, 108.0], ["M9", 262.44, 113.0], ["M9", 273.24, 103.0], ["M9", 273.24, 108.0], ["M9", 273.24, 113.0],
  ["M9", 262.44, 157.0], ["M9", 262.44, 162.0], ["M9", 262.44, 167.0], ["M9", 273.24, 157.0], ["M9", 273.24, 162.0], ["M9", 273.24, 167.0],
  ["M9", 262.44, 211.0], ["M9", 262.44, 216.0], ["M9", 262.44, 221.0], ["M9", 273.24, 211.0], ["M9", 273.24, 216.0], ["M9", 273.24, 221.0],
  ["M9", 262.44, 265.0], ["M9", 262.44, 270.0], ["M9", 262.44, 275.0], ["M9", 273.24, 265.0], ["M9", 273.24, 270.0], ["M9", 273.24, 275.0],
  ["M9", 316.44, 49.0], ["M9", 316.44, 54.0], ["M9", 316.44, 59.0], ["M9", 327.24, 49.0], ["M9", 327.24, 54.0], ["M9", 327.24, 59.0],
  ["M9", 316.44, 103.0], ["M9", 316.44, 108.0], ["M9", 316.44, 113.0], ["M9", 327.24, 103.0], ["M9", 327.24, 108.0], ["M9", 327.24, 113.0],
  ["M9", 316.44, 157.0], ["M9", 316.44, 162.0], ["M9", 316.44, 167.0], ["M9", 327.24, 157.0], ["M9", 327.24, 162.0], ["M9", 327.24, 167.0],
  ["M9", 316.44, 211.0], ["M9", 316.44, 216.0], ["M9", 316.44, 221.0], ["M9", 327.24, 211.0], ["M9", 327.24, 216.0], ["M9", 327.24, 221.0],
  ["M9", 316.44, 265.0], ["M9", 316.44, 270.0], ["M9", 316.44, 275.0], ["M9", 327.24, 265.0], ["M9", 327.24, 270.0], ["M9", 327.24, 275.0],
  ["M9", 370.44, 49.0], ["M9", 370.44, 54.0], ["M9", 370.44, 59.0], ["M9", 381.24, 49.0], ["M9", 381.24, 54.0], ["M9", 381.24, 59.0],
  ["M9", 370.44, 103.0], ["M9", 370.44, 108.0], ["M9", 370.44, 113.0], ["M9", 381.24, 103.0], ["M9", 381.24, 108.0], ["M9", 381.24, 113.0],
  ["M9", 370.44, 157.0], ["M9", 370.44, 162.0], ["M9", 370.44, 167.0], ["M9", 381.24, 157.0], ["M9", 381.24, 162.0], ["M9", 381.24, 167.0],
  ["M9", 370.44, 211.0], ["M9", 370.44, 216.0], ["M9", 370.44, 221.0], ["M9", 381.24, 211.0], ["M9", 381.24, 216.0], ["M9", 381.24, 221.0],
  ["M9", 370.44, 265.0], ["M9", 370.44, 270.0], ["M9", 370.44, 275.0], ["M9", 381.24, 265.0], ["M9", 381.24, 270.0], ["M9", 381.24, 275.0],
  ["M9", 424.44, 49.0], ["M9", 424.44, 54.0], ["M9", 424.44, 59.0], ["M9", 435.24, 49.0], ["M9", 435.24, 54.0], ["M9", 435.24, 59.0],
  ["M9", 424.44, 103.0], ["M9", 424.44, 108.0], ["M9", 424.44, 113.0], ["M9", 435.24, 103.0], ["M9", 435.24, 108.0], ["M9", 435.24, 113.0],
  ["M9", 424.44, 157.0], ["M9", 424.44, 162.0], ["M9", 424.44, 167.0], ["M9", 435.24, 157.0], ["M9", 435.24, 162.0], ["M9", 435.24, 167.0],
  ["M9", 424.44, 211.0], ["M9", 424.44, 216.0], ["M9", 424.44, 221.0], ["M9", 435.24, 211.0], ["M9", 435.24, 216.0], ["M9", 435.24, 221.0],
  ["M9", 424.44, 265.0], ["M9", 424.44, 270.0], ["M9", 424.44, 275.0], ["M9", 435.24, 265.0], ["M9", 435.24, 270.0], ["M9", 435.24, 275.0],
  ["M9", 478.44, 49.0], ["M9", 478.44, 54.0], ["M9", 478.44, 59.0], ["M9", 489.24, 49.0], ["M9", 489.24, 54.0], ["M9", 489.24, 59.0],
  ["M9", 478.44, 103.0], ["M9", 478.44, 108.0], ["M9", 478.44, 113.0], ["M9", 489.24, 103.0], ["M9", 489.24, 108.0], ["M9", 489.24, 113.0],
  ["M9", 478.44, 157.0], ["M9", 478.44, 162.0], ["M9", 478.44, 167.0], ["M9", 489.24, 157.0], ["M9", 489.24, 162.0], ["M9", 489.24, 167.0],
  ["M9", 478.44, 211.0], ["M9", 478.44, 216.0], ["M9", 478.44, 221.0], ["M9", 489.24, 211.0], ["M9", 489.24, 216.0], ["M9", 489.24, 221.0],
  ["M9", 478.44, 265.0], ["M9", 478.44, 270.0], ["M9", 478.44, 275.0], ["M9", 489.24, 265.0], ["M9", 489.24, 270.0], ["M9", 489.24, 275.0],
  ["M9", 532.44, 49.0], ["M9", 532.44, 54.0], ["M9", 532.44, 59.0], ["M9", 543.24, 49.0], ["M9", 543.24, 54.0], ["M9", 543.24, 59.0],
  ["M9", 532.44, 103.0], ["M9", 532.44, 108.0], ["M9", 532.44, 113.0], ["M9", 543.24, 103.0], ["M9", 543.24, 108.0], ["M9", 543.24, 113.0],
  ["M9", 532.44, 157.0], ["M9", 532.44, 162.0], ["M9", 532.44, 167.0], ["M9", 543.24, 157.0], ["M9", 543.24, 162.0], ["M9", 543.24, 167.0],
  ["M9", 532.44, 211.0], ["M9", 532.44, 216.0], ["M9", 532.44, 221.0], ["M9", 543.24, 211.0], ["M9", 543.24, 216.0], ["M9", 543.24, 221.0],
  ["M9", 532.44, 265.0], ["M9", 532.44, 270.0], ["M9", 532.44, 275.0], ["M9", 543.24, 265.0], ["M9", 543.24, 270.0], ["M9", 543.24, 275.0],
  ["M9", 586.44, 49.0], ["M9", 586.44, 54.0], ["M9", 586.44, 59.0], ["M9", 597.24, 49.0], ["M9", 597.24, 54.0], ["M9", 597.24, 59.0],
  ["M9", 586.44, 103.0], ["M9", 586.44, 108.0], ["M9", 586.44, 113.0], ["M9", 597.24, 103.0], ["M9", 597.24, 108.0], ["M9", 597.24, 113.0],
  ["M9", 586.44, 157.0], ["M9", 586.44, 162.0], ["M9", 586.44, 167.0], ["M9", 597.24, 157.0], ["M9", 597.24, 162.0], ["M9", 597.24, 167.0],
  ["M9", 586.44, 211.0], ["M9", 586.44, 216.0], ["M9", 586.44, 221.0], ["M9", 597.24, 211.0], ["M9", 597.24, 216.0], ["M9", 597.24, 221.0],
  ["M9", 586.44, 265.0], ["M9", 586.44, 270.0], ["M9", 586.44, 275.0], ["M9", 597.24, 265.0], ["M9", 597.24, 270.0], ["M9", 597.24, 275.0],
  ["M9", 640.44, 49.0], ["M9", 640.44, 54.0], ["M9", 640.44, 59.0], ["M9", 651.24, 49.0], ["M9", 651.24, 54.0], ["M9", 651.24, 59.0],
  ["M9", 640.44, 103.0], ["M9", 640.44, 108.0], ["M9", 640.44, 113.0], ["M9", 651.24, 103.0], ["M9", 651.24, 108.0], ["M9", 651.24, 113.0],
  ["M9", 640.44, 157.0], ["M9", 640.44, 162.0], ["M9", 640.44, 167.0], ["M9", 651.24, 157.0], ["M9", 651.24, 162.0], ["M9", 651.24, 167.0],
  ["M9", 640.44, 211.0], ["M9", 640.44, 216.0], ["M9", 640.44, 221.0], ["M9", 651.24, 211.0], ["M9", 651.24, 216.0], ["M9", 651.24, 221.0],
  ["M9", 640.44, 265.0], ["M9", 640.44, 270.0], ["M9", 640.44, 275.0], ["M9", 651.24, 265.0], ["M9", 651.24, 270.0], ["M9", 651.24, 275.0],
  ["M9", 694.44, 49.0], ["M9", 694.44, 54.0], ["M9", 694.44, 59.0], ["M9", 705.24, 49.0], ["M9", 705.24, 54.0], ["M9", 705.24, 59.0],
  ["M9", 694.44, 103.0], ["M9", 694.44, 108.0], ["M9", 694.44, 113.0], ["M9", 705.24, 103.0], ["M9", 705.24, 108.0], ["M9", 705.24, 113.0],
  ["M9", 694.44, 157.0], ["M9", 694.44, 162.0], ["M9", 694.44, 167.0], ["M9", 705.24, 157.0], ["M9", 705.24, 162.0], ["M9", 705.24, 167.0],
  ["M9", 694.44, 211.0], ["M9", 694.44, 216.0], ["M9", 694.44, 221.0], ["M9", 705.24, 211.0], ["M9", 705.24, 216.0], ["M9", 705.24, 221.0],
  ["M9", 694.44, 265.0], ["M9", 694.44, 270.0], ["M9", 694.44, 275.0], ["M9", 705.24, 265.0], ["M9", 705.24, 270.0], ["M9", 705.24, 275.0],
]
