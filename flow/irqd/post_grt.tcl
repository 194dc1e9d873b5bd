# ============================================================================
# post_grt.tcl : reports after global route of the top level
# ============================================================================

source $::env(IRQD_LIB)/global_connect.tcl
source $::env(IRQD_BLOCK)/reports.tcl

estimate_parasitics -global_routing
top_reports grt
top_clock_report grt
