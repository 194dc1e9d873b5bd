# ============================================================================
# report_sram_paths.tcl : slack of every SRAM input and output path
# ============================================================================
# Defines report_sram_paths, which prints one line for each macro, side and
# check, then the worst setup path of each side in full, collar included.

proc sram_path_slack {corner delay args} {
  set paths [find_timing_paths {*}$args -scenes $corner -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc report_sram_paths {corner hold_corner file_name} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  set macros [lsort -index 0 $macros]

  set out [open $file_name w]
  puts $out "SRAM path slack (ps): setup at corner $corner, hold at corner $hold_corner"
  puts $out ""
  puts $out [format "%-44s %-18s %-7s %12s %12s" Instance Macro Side Setup Hold]
  foreach macro $macros {
    lassign $macro name master
    set inputs  [get_pins -quiet "$name/addr_in* $name/wd_in* $name/we_in* $name/ce_in*"]
    set outputs [get_pins -quiet "$name/rd_out*"]
    puts $out [format "%-44s %-18s %-7s %12s %12s" $name $master input \
      [sram_path_slack $corner max -to $inputs] [sram_path_slack $hold_corner min -to $inputs]]
    puts $out [format "%-44s %-18s %-7s %12s %12s" $name $master output \
      [sram_path_slack $corner max -through $outputs] [sram_path_slack $hold_corner min -through $outputs]]
  }
  close $out

  # Worst path of each side in full
  foreach macro $macros {
    set name [lindex $macro 0]
    foreach {side option pattern} [list input -to "$name/addr_in* $name/wd_in* $name/we_in* $name/ce_in*" \
                                        output -through "$name/rd_out*"] {
      set pins [get_pins -quiet $pattern]
      if {[llength $pins] == 0} {
        continue
      }
      set out [open $file_name a]
      puts $out "\n==== $name $side"
      close $out
      report_checks $option $pins -scenes $corner -path_delay max -format full_clock_expanded \
        -fields {cap slew fanout} -digits 1 >> $file_name
    }
  }
}
