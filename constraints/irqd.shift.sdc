# ============================================================================
# irqd.shift.sdc : scan shift mode constraints of irqd
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name main_clk   -period 10000 [get_ports main_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 300 [get_clocks main_clk]
set_clock_uncertainty -hold  10  [get_clocks main_clk]
set_clock_uncertainty -setup 300 [get_clocks fabric_clk]
set_clock_uncertainty -hold  10  [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: clock gates open and resets straight from their pins.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_scan_enable]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take 10%. Their setup and hold
# checks grow by 10% at both ends, since a smaller hold would help.
set srams [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late  1.10 -cell_check $srams

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set main   [at_mean_arrival main_clk]
set fabric [at_mean_arrival fabric_clk]

# Core-cluster links, main_clk
set cluster_in  [get_ports -filter "direction == input" cluster*]
set cluster_out [get_ports -filter "direction == output" cluster*]
set_input_delay  {*}$main -max 530 $cluster_in
set_input_delay  {*}$main -min 0   $cluster_in
set_output_delay {*}$main -max 530 $cluster_out
set_output_delay {*}$main -min 0   $cluster_out

# Message ingress, fabric_clk
set msg_in  [get_ports -filter "direction == input" msg_*]
set msg_out [get_ports -filter "direction == output" msg_*]
set_input_delay  {*}$fabric -max 1100 $msg_in
set_input_delay  {*}$fabric -min 0    $msg_in
set_output_delay {*}$fabric -max 1100 $msg_out
set_output_delay {*}$fabric -min 0    $msg_out

# AHB-Lite registers, fabric_clk
set ahb_in  [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric -max 800 $ahb_in
set_input_delay  {*}$fabric -min 0   $ahb_in
set_output_delay {*}$fabric -max 800 $ahb_out
set_output_delay {*}$fabric -min 0   $ahb_out

# Test port, main_clk except chain 39 on fabric_clk
set test_in  [get_ports {test_mode test_scan_enable test_bist_start test_bist_select*}]
set test_out [get_ports {test_bist_done test_bist_fail test_bist_address*}]
for {set chain 0} {$chain < 39} {incr chain} {
  lappend test_in  [get_ports "test_scan_in\[$chain\]"]
  lappend test_out [get_ports "test_scan_out\[$chain\]"]
}
set_input_delay  {*}$main   -max 470 $test_in
set_input_delay  {*}$main   -min 0   $test_in
set_output_delay {*}$main   -max 470 $test_out
set_output_delay {*}$main   -min 0   $test_out
set_input_delay  {*}$fabric -max 470 [get_ports {test_scan_in[39]}]
set_input_delay  {*}$fabric -min 0   [get_ports {test_scan_in[39]}]
set_output_delay {*}$fabric -max 470 [get_ports {test_scan_out[39]}]
set_output_delay {*}$fabric -min 0   [get_ports {test_scan_out[39]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Wired lines are asynchronous and enter two-stage synchronizers. Keep each
# line's wire to its first stage within the functional main_clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports wired_irq*]
# Same wired lines: no hold relation to any clock exists.
set_false_path -hold -from [get_ports wired_irq*]

# In shift mode the resets reach the logic directly through the reset
# synchronizers' test bypass. Bound them to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {main_rst_n fabric_rst_n}]
# Same resets: no hold relation to any clock exists.
set_false_path -hold -from [get_ports {main_rst_n fabric_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between main_clk and fabric_clk
# ----------------------------------------------------------------------------
# First stages of the synchronizers, by the clock that samples them. The
# reset synchronizers' first stages take a constant, and the crossing reset's
# state synchronizer samples a fabric_clk flop, so none of them is listed and
# every path inside one clock keeps its setup and hold checks.
set main_first_stages [get_pins {u_msg_fifo.u_write_pointer_sync.stage1*/D
                                 u_register_handshake.u_request_sync.stage1*/D}]
set fabric_first_stages [get_pins {u_msg_fifo.u_read_pointer_sync.stage1*/D
                                   u_register_handshake.u_acknowledge_sync.stage1*/D
                                   u_main_state_sync.stage1*/D}]

# Gray pointers of the message FIFO and toggles of the register handshake
# enter two-stage synchronizers. The bound is the functional main_clk
# period, as in functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to $main_first_stages
# Same synchronizers, main_clk to fabric_clk, with the main-domain status
# levels that STATUS reads.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks main_clk] -to $fabric_first_stages
# Same synchronizers: the second stage resolves the sample, so hold is moot.
set_false_path -hold -from [get_clocks fabric_clk] -to $main_first_stages
# Same synchronizers, main_clk to fabric_clk.
set_false_path -hold -from [get_clocks main_clk] -to $fabric_first_stages

# Message FIFO entries are written in fabric_clk and read in main_clk only
# after the Gray write pointer has passed its synchronizer, so the entry is
# at least two main_clk cycles old. Its wire keeps the functional bound.
set_max_delay 1176 -ignore_clock_latency -from [get_cells *.storage*] -to [get_clocks main_clk]
# Same FIFO entries: held still while read, so hold is moot.
set_false_path -hold -from [get_cells *.storage*] -to [get_clocks main_clk]

# Register requests and responses are held in the sending domain until the
# toggle that announces them has passed its synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_cells *.request_held*] -to [get_clocks main_clk]
# Same held request: stable while it is read.
set_false_path -hold -from [get_cells *.request_held*] -to [get_clocks main_clk]
# Held response, main_clk to fabric_clk, for the same reason.
set_max_delay 1176 -ignore_clock_latency -from [get_cells *.response_held*] -to [get_clocks fabric_clk]
# Same held response: stable while it is read.
set_false_path -hold -from [get_cells *.response_held*] -to [get_clocks fabric_clk]
