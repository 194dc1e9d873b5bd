# ============================================================================
# flow.sdc : implementation constraints of the redistributor slice
# ============================================================================
# The functional constraints with test_mode and scan_enable left free, so that
# repair sees the shift paths as well. Sign-off holds them by mode.

source $::env(IRQD_ROOT)/constraints/irqd_slice.func.sdc

# Scan left free for repair
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_enable]
