# ============================================================================
# flow.sdc : implementation constraints of irqd
# ============================================================================
# The functional constraints with the test inputs and SRAM collars left free,
# so that repair also sees the shift and BIST paths. Sign-off holds them by mode.

source $::env(IRQD_ROOT)/constraints/irqd.func.sdc

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports test_scan_enable]
unset_case_analysis [get_pins *.mode_q*/QN]

# Both test inputs are static and change only while the clocks are stopped.
# Freed from case analysis they reach the logic of both clocks, so they get
# one bound, the shift period, that holds whatever clock the flop has.
set_max_delay 10000 -from [get_ports {test_mode test_scan_enable}]
set_false_path -hold -from [get_ports {test_mode test_scan_enable}]
