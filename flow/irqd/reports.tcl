# ============================================================================
# reports.tcl : stage reports of the top level
# ============================================================================
# flow/lib's reports take every block for an SRAM, and the slices have no
# SRAM pins, so the top writes its own for its three SRAMs.

source $::env(IRQD_LIB)/report_sram_paths.tcl

proc top_reports {stage} {
  set report_dir $::env(IRQD_REPORT_DIR)
  file mkdir $report_dir
  set block [ord::get_db_block]

  # Summary
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set summary [open $report_dir/${stage}_summary.rpt w]
  puts $summary [format "%-24s %12d" "own cells" $cells]
  puts $summary [format "%-24s %12.1f" "cell area um2" $area]
  puts $summary [format "%-24s %12.1f" "setup WNS ps" [sta::worst_slack -corner slow -max]]
  puts $summary [format "%-24s %12.1f" "setup TNS ps" [sta::total_negative_slack -corner slow -max]]
  puts $summary [format "%-24s %12.1f" "hold WNS ps, fast" [sta::worst_slack -corner fast -min]]
  puts $summary [format "%-24s %12.1f" "hold TNS ps, fast" [sta::total_negative_slack -corner fast -min]]
  puts $summary [format "%-24s %12.1f" "hold WNS ps, slow" [sta::worst_slack -corner slow -min]]
  close $summary

  # Worst paths
  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report_dir/${stage}_endpoints.rpt
  report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report_dir/${stage}_hold_endpoints.rpt
  report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $report_dir/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

  # SRAM paths with their collars
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams [$inst getName] }
  }
  set file_name $report_dir/${stage}_sram_paths.rpt
  set out [open $file_name w]
  puts $out "SRAM path slack (ps): setup at corner slow, hold at corner fast"
  puts $out ""
  puts $out [format "%-24s %-18s %-7s %10s %10s" Instance Macro Side Setup Hold]
  foreach inst [lsort $srams] {
    set master [[[$block findInst $inst] getMaster] getName]
    set inputs  [get_pins "$inst/addr_in* $inst/wd_in* $inst/we_in* $inst/ce_in*"]
    set outputs [get_pins "$inst/rd_out*"]
    puts $out [format "%-24s %-18s %-7s %10s %10s" $inst $master input \
      [sram_path_slack slow max -to $inputs] [sram_path_slack fast min -to $inputs]]
    puts $out [format "%-24s %-18s %-7s %10s %10s" $inst $master output \
      [sram_path_slack slow max -through $outputs] [sram_path_slack fast min -through $outputs]]
  }
  close $out
  foreach inst [lsort $srams] {
    foreach {side option pattern} [list input -to "$inst/addr_in* $inst/wd_in* $inst/we_in* $inst/ce_in*" \
                                        output -through "$inst/rd_out*"] {
      set out [open $file_name a]
      puts $out "\n==== $inst $side"
      close $out
      report_checks $option [get_pins $pattern] -scenes slow -path_delay max -format full_clock_expanded \
        -fields {cap slew fanout} -digits 1 >> $file_name
    }
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Latest rising arrival of a clock at a clock pin for one corner, from the
# path tags
proc corner_arrival {pin corner clock} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> tag_corner tag_clock]} continue
    if {$tag_corner ne $corner || $tag_clock ne $clock} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} { set arrival $time }
  }
  $paths finish
  return $arrival
}

# Arrivals of a clock at the top's own registers, clock gates, SRAMs and
# slices left out
proc register_arrivals {corner clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "irqd_slice"} continue
    set arrival [corner_arrival $pin $corner $clock]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return $arrivals
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Insertion delay of the slice's own tree per corner, from its views
proc slice_latency {corner} {
  set file [open $::env(IRQD_SLICE_LATENCY)]
  set latency ""
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "main_clk" && [lindex $line 1] eq $corner} { set latency [lindex $line 2] }
  }
  close $file
  if {$latency eq ""} {
    utl::error FLW 944 "no main_clk latency for corner $corner in $::env(IRQD_SLICE_LATENCY)"
  }
  return $latency
}

# Spread of each clock at the top's own registers, the arrival at every
# macro clock pin against the main_clk mean, and where the slices' registers
# see the edge
proc top_clock_report {stage} {
  sta::worst_slack_cmd max
  foreach corner $::env(CORNERS) {
    set out [open $::env(IRQD_REPORT_DIR)/${stage}_clock_$corner.rpt w]
    puts $out "Clock arrival (ps), corner $corner"
    foreach clock {main_clk fabric_clk} {
      set arrivals [register_arrivals $corner $clock]
      set early [tcl::mathfunc::min {*}$arrivals]
      set late  [tcl::mathfunc::max {*}$arrivals]
      set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $out ""
      puts $out [format "%-32s %10d" "$clock registers" [llength $arrivals]]
      puts $out [format "%-32s %10.1f" "earliest arrival" $early]
      puts $out [format "%-32s %10.1f" "mean arrival" $mean($clock)]
      puts $out [format "%-32s %10.1f" "latest arrival" $late]
      puts $out [format "%-32s %10.1f" "spread" [expr {$late - $early}]]
    }
    puts $out ""
    puts $out [format "%-32s %10s %10s" "Macro clock pin" Arrival "From mean"]
    foreach pin [get_pins {u_slice*/main_clk *u_macro/clk}] {
      set arrival [corner_arrival $pin $corner main_clk]
      if {$arrival eq ""} {
        puts $out [format "%-32s %10s" [get_full_name $pin] none]
      } else {
        puts $out [format "%-32s %10.1f %10.1f" [get_full_name $pin] $arrival [expr {$arrival - $mean(main_clk)}]]
      }
    }
    set latency [slice_latency $corner]
    puts $out ""
    puts $out [format "%-32s %10.1f" "slice insertion delay" $latency]
    puts $out [format "%-32s %10s %10s" "Slice registers" Arrival "From mean"]
    foreach pin [get_pins u_slice*/main_clk] {
      set arrival [expr {[corner_arrival $pin $corner main_clk] + $latency}]
      puts $out [format "%-32s %10.1f %10.1f" [get_full_name [$pin instance]] $arrival [expr {$arrival - $mean(main_clk)}]]
    }
    close $out
  }
}
