# ============================================================================
# post_place.tcl : supplies and placed reports of the top level
# ============================================================================
# flow/lib/report_placed.tcl reports every block as an SRAM, and the slices
# have no SRAM pins, so the top writes the same reports for its SRAMs alone.

source $::env(IRQD_LIB)/global_connect.tcl
source $::env(IRQD_LIB)/report_sram_paths.tcl

set report_dir $::env(IRQD_REPORT_DIR)
set corner slow
estimate_parasitics -placement

# Summary
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set summary [open $report_dir/placed_summary.rpt w]
puts $summary [format "%-24s %12d" "placed cells" $cells]
puts $summary [format "%-24s %12.1f" "cell area um2" $area]
puts $summary [format "%-24s %12.1f" "setup WNS ps" [sta::worst_slack -corner $corner -max]]
puts $summary [format "%-24s %12.1f" "setup TNS ps" [sta::total_negative_slack -corner $corner -max]]
puts $summary [format "%-24s %12.1f" "hold WNS ps, fast" [sta::worst_slack -corner fast -min]]
close $summary

# Worst paths
report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/placed_endpoints.rpt
report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $report_dir/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt

# SRAM paths with their collars
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams [$inst getName] }
}
set srams [lsort $srams]
set out [open $report_dir/placed_sram_paths.rpt w]
puts $out "SRAM path slack (ps): setup at corner $corner, hold at corner fast"
puts $out ""
puts $out [format "%-24s %-18s %-7s %10s %10s" Instance Macro Side Setup Hold]
foreach inst $srams {
  set master [[$block findInst $inst] getMaster]
  set inputs  [get_pins "$inst/addr_in* $inst/wd_in* $inst/we_in* $inst/ce_in*"]
  set outputs [get_pins "$inst/rd_out*"]
  puts $out [format "%-24s %-18s %-7s %10s %10s" $inst [$master getName] input \
    [sram_path_slack $corner max -to $inputs] [sram_path_slack fast min -to $inputs]]
  puts $out [format "%-24s %-18s %-7s %10s %10s" $inst [$master getName] output \
    [sram_path_slack $corner max -through $outputs] [sram_path_slack fast min -through $outputs]]
}
close $out
foreach inst $srams {
  foreach {side option pattern} [list input -to "$inst/addr_in* $inst/wd_in* $inst/we_in* $inst/ce_in*" \
                                      output -through "$inst/rd_out*"] {
    set out [open $report_dir/placed_sram_paths.rpt a]
    puts $out "\n==== $inst $side"
    close $out
    report_checks $option [get_pins $pattern] -scenes $corner -path_delay max -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1 >> $report_dir/placed_sram_paths.rpt
  }
}
