# ============================================================================
# post_place.tcl : supplies and placed reports of the top level
# ============================================================================

source $::env(IRQD_LIB)/global_connect.tcl
source $::env(IRQD_BLOCK)/reports.tcl

estimate_parasitics -placement
top_reports placed
