# ============================================================================
# irqd_slice.toml : sign-off configuration of the redistributor slice
# ============================================================================

include = "signoff/irqd_slice.limits.toml"
design  = "designs/irqd_slice.json"

# The build folder can be moved with -D build=FOLDER. make sram-views writes
# the SRAM views.
[vars]
build      = "build"
sram_views = "build/sram_views"

[files]
synth = "$build/irqd_slice/1_2_yosys.v"
odb   = "$build/irqd_slice/6_final.odb"
gds   = "$build/irqd_slice/6_final.gds"

# ----------------------------------------------------------------------------
# SRAMs, with the project's whole-word models
# ----------------------------------------------------------------------------
# The kit's Liberty gives every fakeram the same placeholder power, which
# sign-off would add to [power.macro_mw]. These copies keep the kit's timing
# with no power, so the specification's estimate is each SRAM's whole power.
[[macro]]
name  = "fakeram_256x128"
model = ["models/sram/fakeram_256x128.v"]
lib   = { slow = "$sram_views/fakeram_256x128.lib", typical = "$sram_views/fakeram_256x128.lib", fast = "$sram_views/fakeram_256x128.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["models/sram/fakeram7_64x256.v"]
lib   = { slow = "$sram_views/fakeram7_64x256.lib", typical = "$sram_views/fakeram7_64x256.lib", fast = "$sram_views/fakeram7_64x256.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["models/sram/fakeram7_128x64.v"]
lib   = { slow = "$sram_views/fakeram7_128x64.lib", typical = "$sram_views/fakeram7_128x64.lib", fast = "$sram_views/fakeram7_128x64.lib" }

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

# ----------------------------------------------------------------------------
# Port bits that no operation uses
# ----------------------------------------------------------------------------
# Ports and registers, section 7: unused flit bits are 0 when sent and ignored
# when received. A sent flit is an ACTIVATE (type 1) or all zero when idle.
[[allow]]
what   = "constant_output"
names  = [
  "cluster_tx_data[0]", "cluster_tx_data[1]", "cluster_tx_data[2]", "cluster_tx_data[3]",
  "cluster_tx_data[4]", "cluster_tx_data[5]", "cluster_tx_data[6]", "cluster_tx_data[7]",
  "cluster_tx_data[8]", "cluster_tx_data[9]", "cluster_tx_data[10]", "cluster_tx_data[11]",
  "cluster_tx_data[12]", "cluster_tx_data[13]", "cluster_tx_data[14]", "cluster_tx_data[15]",
  "cluster_tx_data[16]", "cluster_tx_data[17]", "cluster_tx_data[18]", "cluster_tx_data[19]",
  "cluster_tx_data[20]", "cluster_tx_data[21]", "cluster_tx_data[22]", "cluster_tx_data[23]",
  "cluster_tx_data[24]", "cluster_tx_data[25]", "cluster_tx_data[26]", "cluster_tx_data[27]",
  "cluster_tx_data[28]", "cluster_tx_data[29]", "cluster_tx_data[30]", "cluster_tx_data[31]",
  "cluster_tx_data[32]", "cluster_tx_data[33]", "cluster_tx_data[34]", "cluster_tx_data[35]",
  "cluster_tx_data[61]", "cluster_tx_data[62]", "cluster_tx_data[63]"
]
reason = "bits [35:0] of a sent flit are unused and sent as 0, and type bits [63:61] are 0 for ACTIVATE and when idle (Ports and registers, section 7)"

[[allow]]
what   = "unread_input"
names  = [
  "cluster_rx_data[0]", "cluster_rx_data[1]", "cluster_rx_data[2]", "cluster_rx_data[3]",
  "cluster_rx_data[4]", "cluster_rx_data[5]", "cluster_rx_data[6]", "cluster_rx_data[7]",
  "cluster_rx_data[8]", "cluster_rx_data[9]", "cluster_rx_data[10]", "cluster_rx_data[11]",
  "cluster_rx_data[12]", "cluster_rx_data[13]", "cluster_rx_data[14]", "cluster_rx_data[15]",
  "cluster_rx_data[16]", "cluster_rx_data[17]", "cluster_rx_data[18]", "cluster_rx_data[19]",
  "cluster_rx_data[20]", "cluster_rx_data[21]", "cluster_rx_data[22]", "cluster_rx_data[23]",
  "cluster_rx_data[24]", "cluster_rx_data[25]", "cluster_rx_data[26]", "cluster_rx_data[27]",
  "cluster_rx_data[28]", "cluster_rx_data[29]", "cluster_rx_data[30]", "cluster_rx_data[31]",
  "cluster_rx_data[32]", "cluster_rx_data[33]", "cluster_rx_data[34]", "cluster_rx_data[35]",
  "cluster_rx_data[36]"
]
reason = "bits [36:0] of a received flit are unused and ignored (Ports and registers, section 7); bit 36 carries the group of a sent ACTIVATE only"

[[allow]]
what   = "unread_input"
names  = ["update_data[10]", "update_data[11]", "update_data[12]", "update_data[13]", "update_data[14]",
          "update_data[15]"]
reason = "no update operation uses update_data[15:10] (Ports and registers, section 9.2, Table 9.2)"
