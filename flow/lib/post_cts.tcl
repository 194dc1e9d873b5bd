# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================
# The SDC counts port budgets from the mean clock arrival, which exists only
# once the tree does, so it is read again here. ORFS has unset SDC_FILE by
# this stage, and IRQD_FLOW_SDC names it instead.

set ::clock_tree_built 1
read_sdc $::env(IRQD_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
source $::env(IRQD_LIB)/global_connect.tcl
