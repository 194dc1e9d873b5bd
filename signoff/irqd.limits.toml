# Interrupt distributor top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram7_256x32 = 1.0

# Main clock, functional and at-speed BIST
[[timing.clock]]
name = "main_clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

# Fabric clock
[[timing.clock]]
name = "fabric_clk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# Scan shift
[[timing.clock]]
name = "main_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Core-cluster links
[[timing.port]]
name = "cluster*"
modes = ["func", "bist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Message ingress
[[timing.port]]
name = "msg_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite registers
[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Test port
[[timing.port]]
name = "test_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and wired lines
[[timing.port]]
name = "*_clk"
modes = ["func", "shift", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wired_irq*"
modes = ["func", "shift", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline at RTL freeze: four slices in a row, 2.2:1
[[goal]]
figure = "die_area_um2"
min = 244000
max = 245500
