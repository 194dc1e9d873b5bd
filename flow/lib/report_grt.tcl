# ============================================================================
# report_grt.tcl : timing at global route, before detailed routing
# ============================================================================

source $::env(IRQD_LIB)/global_connect.tcl
source $::env(IRQD_LIB)/report_sram_paths.tcl

set report_dir $::env(IRQD_REPORT_DIR)
file mkdir $report_dir
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $report_dir/grt_summary.rpt w]
puts $summary [format "%-24s %12.1f" "setup WNS ps" [sta::worst_slack -corner slow -max]]
puts $summary [format "%-24s %12.1f" "setup TNS ps" [sta::total_negative_slack -corner slow -max]]
puts $summary [format "%-24s %12.1f" "hold WNS ps, fast" [sta::worst_slack -corner fast -min]]
puts $summary [format "%-24s %12.1f" "hold TNS ps, fast" [sta::total_negative_slack -corner fast -min]]
close $summary

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/grt_endpoints.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $report_dir/grt_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $report_dir/grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.rpt

report_sram_paths slow fast $report_dir/grt_sram_paths.rpt
