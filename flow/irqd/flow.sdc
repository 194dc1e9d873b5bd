# ============================================================================
# flow.sdc : implementation constraints of irqd
# ============================================================================
# The functional constraints with the test inputs left free, so that repair
# also sees the shift paths. Sign-off holds them by mode. The SRAM derates,
# checks included, and both sides of every collar come with the functional SDC.

source $::env(IRQD_ROOT)/constraints/irqd.func.sdc

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports test_scan_enable]

# Both test inputs are static and change only while the clocks are stopped.
# Freed from case analysis they reach the logic of both clocks, so they get
# one bound, the shift period, that holds whatever clock the flop has.
set_max_delay 10000 -from [get_ports {test_mode test_scan_enable}]
set_false_path -hold -from [get_ports {test_mode test_scan_enable}]
