# ============================================================================
# report_placed.tcl : placed timing at the slow corner
# ============================================================================

source $::env(IRQD_LIB)/report_sram_paths.tcl

set report_dir $::env(IRQD_REPORT_DIR)
file mkdir $report_dir
set corner slow

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set summary [open $report_dir/placed_summary.rpt w]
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
puts $summary [format "%-24s %12d" "placed cells" $cells]
puts $summary [format "%-24s %12.1f" "cell area um2" $area]
puts $summary [format "%-24s %12.1f" "setup WNS ps" [sta::worst_slack -corner $corner -max]]
puts $summary [format "%-24s %12.1f" "setup TNS ps" [sta::total_negative_slack -corner $corner -max]]
puts $summary [format "%-24s %12.1f" "hold WNS ps, fast" [sta::worst_slack -corner fast -min]]
close $summary

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/placed_endpoints.rpt
report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $report_dir/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt

# ----------------------------------------------------------------------------
# SRAM paths with their collars
# ----------------------------------------------------------------------------
report_sram_paths $corner fast $report_dir/placed_sram_paths.rpt
