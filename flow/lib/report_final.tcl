# ============================================================================
# report_final.tcl : routed timing from extracted parasitics
# ============================================================================
# The stock final report reads the SPEF once, which serves a single corner.
# It is read again for each corner here, so that fast-corner hold agrees with
# sign-off.

source $::env(IRQD_LIB)/report_sram_paths.tcl

set report_dir $::env(IRQD_REPORT_DIR)
file mkdir $report_dir
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set summary [open $report_dir/final_summary.rpt w]
puts $summary [format "%-24s %12d" "placed cells" $cells]
puts $summary [format "%-24s %12.1f" "cell area um2" $area]
puts $summary [format "%-24s %12.1f" "setup WNS ps" [sta::worst_slack -corner slow -max]]
puts $summary [format "%-24s %12.1f" "setup TNS ps" [sta::total_negative_slack -corner slow -max]]
puts $summary [format "%-24s %12.1f" "hold WNS ps, fast" [sta::worst_slack -corner fast -min]]
puts $summary [format "%-24s %12.1f" "hold TNS ps, fast" [sta::total_negative_slack -corner fast -min]]
puts $summary [format "%-24s %12.1f" "hold WNS ps, slow" [sta::worst_slack -corner slow -min]]
close $summary

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/final_endpoints.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $report_dir/final_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $report_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

report_sram_paths slow fast $report_dir/final_sram_paths.rpt
