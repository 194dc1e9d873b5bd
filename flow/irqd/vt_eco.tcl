# ============================================================================
# vt_eco.tcl : clock-pin slew at the typical corner, mended by Vt swaps
# ============================================================================
# Run through ORFS's run target with VT_ODB, VT_SPEF, VT_OUT and VT_STEP.
#
# Sign-off limits the slew at every register and macro clock pin at the
# typical corner (60 ps on ASAP7), a corner that the flow's repair does not
# load. T8 passed every slow and fast limit and still read 61.4 ps at one
# register pin of a leaf that also clocks u_msi_table0 (25 fF).
#
# VT_STEP = swap, with CORNERS = typical: each clock pin over the target
# gets its net's driver one Vt faster, until none is over. The kit's Vt
# flavours differ only in implant layers, so a swap keeps every wire; the
# swaps are made on a copy of the database read apart from the tools, since
# the incremental global route that replace_cell needs open takes the wires
# off the nets of a changed cell.
#
# VT_STEP = judge, with CORNERS = slow fast: the result must still meet
# setup at slow, hold at fast and slow, and every slew and capacitance limit,
# or the stage fails.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(VT_STEP)
read_db [expr {$step eq "swap" ? $::env(VT_ODB) : $::env(VT_OUT)}]
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(IRQD_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VT_SPEF)
}

set block [ord::get_db_block]
set report_dir $::env(IRQD_REPORT_DIR)

# Sign-off's limit less 3 ps, against a difference between this extraction
# and sign-off's own (on T8 both read 61.4 ps at the worst pin). VT_TARGET_PS
# sets another, to see the stage fail.
set target_ps [expr {[info exists ::env(VT_TARGET_PS)] ? $::env(VT_TARGET_PS) : 57.0}]

proc pin_slew_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
}

proc over_target {target_ps} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set slew [pin_slew_ps $pin]
    if {$slew > $target_ps} { lappend over [list [get_full_name $pin] $slew] }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set worst [expr {max($worst, [pin_slew_ps $pin])}]
  }
  return $worst
}

proc faster_master {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc driver_of {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { return [get_cells -of_objects $pin] }
  }
  utl::error FLW 960 "vt_eco: no driver on the clock net of $pin_name"
}

proc timing_line {label} {
  set line [format "%-28s" $label]
  foreach corner $::env(CORNERS) {
    append line [format "  %s setup %7.1f hold %7.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  return $line
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
if {$step eq "swap"} {
  if {$::env(CORNERS) ne "typical"} { utl::error FLW 961 "vt_eco: the swap step loads the typical corner alone" }
  set report [open $report_dir/vt_eco.rpt w]
  puts $report "Clock-pin slew at the typical corner (ps), target $target_ps (sign-off 60)"
  puts $report ""
  set first [over_target $target_ps]
  puts $report [format "Worst clock-pin slew before: %.1f ps, %d pins over" [worst_clock_slew] [llength $first]]
  foreach entry $first { puts $report [format "  %-60s %6.1f" {*}$entry] }
  puts $report [timing_line "Before"]

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set swaps {}
  for {set round 1} {1} {incr round} {
    set over [over_target $target_ps]
    if {![llength $over]} break
    if {$round > 3} { utl::error FLW 962 "vt_eco: [llength $over] clock pins still over $target_ps ps after three rounds" }
    set drivers {}
    foreach entry $over {
      set inst [driver_of [lindex $entry 0]]
      dict set drivers [get_full_name $inst] [get_property $inst ref_name]
    }
    dict for {name master} $drivers {
      set next [faster_master $master]
      if {$next eq ""} { utl::error FLW 963 "vt_eco: $name ($master) has no faster Vt" }
      replace_cell $name $next
      dict set swaps $name $next
      puts $report [format "Round %d: %-40s %s -> %s" $round $name $master $next]
    }
  }
  puts $report [format "Worst clock-pin slew after: %.1f ps" [worst_clock_slew]]
  puts $report [timing_line "After"]
  close $report
  utl::info FLW 964 [format "vt_eco: %d Vt swaps, worst clock-pin slew at typical %.1f ps" \
    [dict size $swaps] [worst_clock_slew]]

  set copy [odb::dbDatabase_create]
  odb::read_db $copy $::env(VT_ODB)
  set copy_block [[$copy getChip] getBlock]
  dict for {name master} $swaps {
    [$copy_block findInst $name] swapMaster [$copy findMaster $master]
  }
  odb::write_db $copy $::env(VT_OUT)
  exit
}

# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------
if {$step ne "judge"} { utl::error FLW 965 "vt_eco: VT_STEP is swap or judge, not $step" }
set setup [sta::worst_slack -corner slow -max]
set hold_fast [sta::worst_slack -corner fast -min]
set hold_slow [sta::worst_slack -corner slow -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set report [open $report_dir/vt_eco.rpt a]
puts $report [timing_line "After, judged"]
puts $report [format "Slew and capacitance misses: %d" $electrical]
close $report
utl::info FLW 966 [format "vt_eco: setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow), %d slew and cap misses" \
  $setup $hold_fast $hold_slow $electrical]
if {$setup < 0 || $hold_fast < 0 || $hold_slow < 0 || $electrical > 0} {
  utl::error FLW 967 "vt_eco: the swaps broke timing or an electrical limit"
}
