# ============================================================================
# irqd_slice.func.sdc : functional mode constraints of irqd_slice
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock main_clk
# ----------------------------------------------------------------------------
create_clock -name main_clk -period 1176.0 [get_ports main_clk]
set_clock_uncertainty -setup 35.3 [get_clocks main_clk]
set_clock_uncertainty -hold  10.0 [get_clocks main_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the clock gates' test enable low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan flops on their D input.
set_case_analysis 0 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10%. Their setup and
# hold checks grow by 10% at both ends, since a smaller hold would help.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late  1.10 -cell_check $srams

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival main_clk]

# Band ports, north edge
set band_inputs [get_ports {main_rst_n update_valid update_op* update_core* update_id* update_data*
                            notify_credit bist_valid bist_op* bist_select* bist_background
                            scan_in* scan_enable test_mode}]
set band_outputs [get_ports {update_credit notify_valid notify_op* notify_data* bist_fail bist_last
                             scan_out*}]
set_input_delay  {*}$outside -max 170.0 $band_inputs
set_input_delay  {*}$outside -min   0.0 $band_inputs
set_output_delay {*}$outside -max 100.0 $band_outputs
set_output_delay {*}$outside -min -40.0 $band_outputs

# Cluster link, south edge
set cluster_inputs  [get_ports {cluster_tx_credit cluster_rx_valid cluster_rx_data*}]
set cluster_outputs [get_ports {cluster_tx_valid cluster_tx_data* cluster_rx_credit}]
set_input_delay  {*}$outside -max 600.0 $cluster_inputs
set_input_delay  {*}$outside -min -15.0 $cluster_inputs
set_output_delay {*}$outside -max 620.0 $cluster_outputs
set_output_delay {*}$outside -min -10.0 $cluster_outputs
