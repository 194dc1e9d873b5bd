# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================
# The SDC counts port budgets from the mean clock arrival, which exists only
# once the tree does, so it is read again here. ORFS has unset SDC_FILE by
# this stage, and IRQD_FLOW_SDC names it instead.

if {[info exists ::detached_macro_clocks]} {
  hang_macro_clocks
}

set ::clock_tree_built 1
read_sdc $::env(IRQD_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
source $::env(IRQD_LIB)/global_connect.tcl

if {[info exists ::env(IRQD_REPORT_DIR)]} {
  source $::env(IRQD_LIB)/report_sram_paths.tcl
  report_sram_paths slow fast $::env(IRQD_REPORT_DIR)/cts_sram_paths.rpt
  set summary [open $::env(IRQD_REPORT_DIR)/cts_summary.rpt w]
  puts $summary [format "%-24s %12.1f" "setup WNS ps" [sta::worst_slack -corner slow -max]]
  puts $summary [format "%-24s %12.1f" "setup TNS ps" [sta::total_negative_slack -corner slow -max]]
  puts $summary [format "%-24s %12.1f" "hold WNS ps, fast" [sta::worst_slack -corner fast -min]]
  close $summary
}
