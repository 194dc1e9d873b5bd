# ============================================================================
# irqd_slice.toml : sign-off configuration of the redistributor slice
# ============================================================================

include = "signoff/irqd_slice.limits.toml"
design  = "designs/irqd_slice.json"

[files]
synth = "build/irqd_slice/1_2_yosys.v"
odb   = "build/irqd_slice/3_place.odb"
gds   = "build/irqd_slice/6_final.gds"

# ----------------------------------------------------------------------------
# SRAMs, with the project's whole-word models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/sram/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/sram/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/irqd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irqd_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/irqd_slice.bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived in doc/budgets.rst
# ----------------------------------------------------------------------------
# Band ports, from the capture registers in the top's band
[[timing.port]]
name      = "update_*"
input_ns  = [0.0, 0.170]
output_ns = [-0.040, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "notify_*"
input_ns  = [0.0, 0.170]
output_ns = [-0.040, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "bist_*"
input_ns  = [0.0, 0.170]
output_ns = [-0.040, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.170]
output_ns = [-0.040, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "test_mode"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.170]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Test ports in shift mode, from the west test port across the top
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.300]
output_ns = [-0.010, 1.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_ns  = [0.0, 1.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "main_rst_n"
input_ns  = [0.0, 0.170]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Cluster link, through the top's port buffers on the south edge
[[timing.port]]
name      = "cluster_*"
input_ns  = [-0.015, 0.600]
output_ns = [-0.010, 0.620]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Clock
[[timing.port]]
name    = "main_clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches the chains after global placement"
