# Redistributor slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram7_64x256 = 2.0
fakeram7_128x64 = 1.0

# Main clock, functional and at-speed BIST
[[timing.clock]]
name = "main_clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

# Scan shift
[[timing.clock]]
name = "main_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# One pending-state update every two cycles, sustained
[[goal]]
figure = "bench_updates_per_kcycle"
min = 500

# Set-pending at the update port to ACTIVATE on the cluster link
[[goal]]
figure = "bench_activate_latency_cycles"
max = 10

# Outline at RTL freeze: 54% utilization of the core outside the macros
[[goal]]
figure = "die_area_um2"
min = 15300
max = 15400
