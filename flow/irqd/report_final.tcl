# ============================================================================
# report_final.tcl : final reports of the top level
# ============================================================================

source $::env(IRQD_BLOCK)/reports.tcl

# The stock report reads the SPEF once, which serves a single corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
top_reports final
top_clock_report final
