# ============================================================================
# post_place.tcl : supplies and reports after placement repair
# ============================================================================

source $::env(IRQD_LIB)/global_connect.tcl
source $::env(IRQD_LIB)/report_placed.tcl
