# ============================================================================
# clock_tune.tcl : routed clock balance tuned by Vt swaps
# ============================================================================
# Run through ORFS's run target with TUNE_ODB, TUNE_SPEF and TUNE_OUT.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TUNE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(IRQD_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TUNE_SPEF)
}
source $::env(IRQD_BLOCK)/reports.tcl

set block [ord::get_db_block]
set window 10.0

# ----------------------------------------------------------------------------
# Balance on the routed wires
# ----------------------------------------------------------------------------
# Registers less slice registers per corner: positive when the top's
# registers see the edge late
proc balance_errors {} {
  sta::worst_slack_cmd max
  set errors {}
  foreach corner $::env(CORNERS) {
    set pins [lmap pin [get_pins u_slice*/main_clk] {corner_arrival $pin $corner main_clk}]
    set slices [expr {[mean_of $pins] + [slice_latency $corner]}]
    dict set errors $corner [expr {[mean_of [register_arrivals $corner main_clk]] - $slices}]
  }
  return $errors
}

proc worst_of {errors} {
  return [tcl::mathfunc::max {*}[lmap error [dict values $errors] {expr {abs($error)}}]]
}

proc faster_master {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# The kit's Vt flavours differ only in implant layers, so a swap keeps every
# wire. A late top is pulled in by the delay buffers before its register
# tree. Late slices are pulled in by the trunk, one shared buffer or one
# mirrored pair at a time, so that the four pins stay matched.
set top_units [lmap inst [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match register_tree_delay* [$inst getName]]} continue
  $inst getName
}]] {list $inst}]
set trunk_units {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match slice_trunk_feed* [$inst getName]]} continue
  $inst getName
}]] {
  lappend trunk_units [list $inst]
}
lappend trunk_units {slice_trunk_root} {slice_trunk_west_repeat1 slice_trunk_east_repeat1} \
  {slice_trunk_west_repeat2 slice_trunk_east_repeat2} {slice_trunk_west_leaf slice_trunk_east_leaf} \
  {slice_trunk_west_inner slice_trunk_west_outer slice_trunk_east_inner slice_trunk_east_outer} \
  {slice_trunk_pin0 slice_trunk_pin1 slice_trunk_pin2 slice_trunk_pin3}
foreach unit $trunk_units {
  foreach name $unit {
    if {[$block findInst $name] eq "NULL"} { utl::error FLW 952 "clock_tune: no trunk buffer $name" }
  }
}

# The resizer's incremental route must be open while masters change
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set errors [balance_errors]
set start $errors
set swaps {}
for {set round 0} {$round < 60 && [worst_of $errors] > $window / 2} {incr round} {
  set late_top [expr {[tcl::mathop::+ {*}[dict values $errors]] > 0}]
  set units [expr {$late_top ? $top_units : $trunk_units}]
  set best ""
  foreach unit $units {
    set master [[[$block findInst [lindex $unit 0]] getMaster] getName]
    set next [faster_master $master]
    if {$next eq ""} continue
    foreach name $unit { replace_cell $name $next }
    set trial [balance_errors]
    foreach name $unit { replace_cell $name $master }
    if {[worst_of $trial] < [worst_of $errors] && ($best eq "" || [worst_of $trial] < [lindex $best 2])} {
      set best [list $unit $next [worst_of $trial] $trial]
    }
  }
  if {$best eq ""} break
  lassign $best unit next worst trial
  foreach name $unit {
    replace_cell $name $next
    dict set swaps $name $next
  }
  set errors $trial
}
set errors [balance_errors]

set report [open $::env(IRQD_REPORT_DIR)/tune_clock.rpt w]
puts $report "Registers less slice registers (ps), routed"
puts $report ""
puts $report [format "%-12s %10s %10s" Corner Before After]
foreach corner $::env(CORNERS) {
  puts $report [format "%-12s %10.1f %10.1f" $corner [dict get $start $corner] [dict get $errors $corner]]
}
puts $report ""
puts $report "Vt swaps"
dict for {name master} $swaps {
  puts $report [format "%-40s %s" $name $master]
}
close $report
utl::info FLW 950 [format "clock_tune: %d swaps, worst corner %.1f ps before, %.1f ps after" \
  [dict size $swaps] [worst_of $start] [worst_of $errors]]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The incremental route has taken the wires off the swapped cells' nets in
# this session, so the swaps are made again on a copy read apart from it.
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(TUNE_ODB)
set copy_block [[$copy getChip] getBlock]
dict for {name master} $swaps {
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
}
odb::write_db $copy $::env(TUNE_OUT)

if {[worst_of $errors] > $window} {
  utl::warn FLW 951 [format "clock_tune: registers and slices still %.1f ps apart" [worst_of $errors]]
}
