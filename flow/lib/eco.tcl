# ============================================================================
# eco.tcl : timing repair on a routed database
# ============================================================================
# Run through ORFS's run target with ECO_ODB, ECO_SPEF and ECO_OUT. A
# database that meets setup at the slow corner, hold at the fast one and every
# slew and capacitance limit is copied unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(IRQD_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $::env(IRQD_REPORT_DIR)

# ----------------------------------------------------------------------------
# Parasitics of the routed wires, read for each corner
# ----------------------------------------------------------------------------
# One SPEF read without a corner serves only one of them, which left the fast
# corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set setup_slack [sta::worst_slack -corner slow -max]
set hold_slack  [sta::worst_slack -corner fast -min]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set summary [open $report_dir/eco_routed.rpt w]
puts $summary [format "%-24s %12.1f" "setup WNS ps" $setup_slack]
puts $summary [format "%-24s %12.1f" "setup TNS ps" [sta::total_negative_slack -corner slow -max]]
puts $summary [format "%-24s %12.1f" "hold WNS ps, fast" $hold_slack]
puts $summary [format "%-24s %12.1f" "hold TNS ps, fast" [sta::total_negative_slack -corner fast -min]]
puts $summary [format "%-24s %12d" "slew and cap misses" $electrical]
close $summary
utl::info FLW 940 [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps, %d slew and cap misses" \
  $setup_slack $hold_slack $electrical]

if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  file copy -force $::env(ECO_ODB) $::env(ECO_OUT)
  utl::info FLW 941 "eco: nothing to repair"
  exit
}

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/eco_setup_endpoints.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/eco_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------
# The kit's flavours differ only in their implant layers, so a swapped cell
# keeps its wires. In this session the incremental global route, which the
# resizer needs open (without it swapMaster crashed in the router's
# callback), takes the wires off every net on a changed cell. Swaps that
# meet timing alone are therefore made again on a copy of the routed
# database read apart from the tools, and that copy is the result.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence vt_swap -verbose

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $before $name] 0] ne $master} { lappend swaps $name $master }
}
set setup_slack [sta::worst_slack -corner slow -max]
set hold_slack  [sta::worst_slack -corner fast -min]
utl::info FLW 946 [format "eco: %d Vt swaps, setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {[llength $swaps] / 2}] $setup_slack $hold_slack]

if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  set swap_list [open $report_dir/eco_swaps.rpt w]
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $::env(ECO_ODB)
  set copy_block [[$copy getChip] getBlock]
  foreach {name master} $swaps {
    [$copy_block findInst $name] swapMaster [$copy findMaster $master]
    puts $swap_list [format "%-60s %s" $name $master]
  }
  close $swap_list
  odb::write_db $copy $::env(ECO_OUT)
  exit
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# repair_design stopped on the top on a net whose global route it could not
# rebuild (RSZ-0074), so each net with a miss gets one buffer here instead.
# The buffer is placed beside the driver and takes the farther half of the
# loads, which halves the driver's load and gives the long wires a strong
# drive. Its size follows the number of loads it takes.
proc violating_nets {} {
  set nets {}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 949 "eco: no pin $name from the slew and capacitance report"
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] 1
  }
  if {![dict size $nets]} {
    utl::error FLW 952 "eco: slew or capacitance misses counted, but none read from the report"
  }
  return [dict keys $nets]
}

proc split_loads {block net_name index} {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    utl::warn FLW 950 "eco: net $net_name has no driver or one load, left as it is"
    return 0
  }

  lassign [$driver getAvgXY] found x y
  set by_distance {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    lappend by_distance [list [expr {abs($load_x - $x) + abs($load_y - $y)}] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set by_distance [lsort -real -decreasing -index 0 $by_distance]
  set count [expr {([llength $loads] + 1) / 2}]
  set moved {}
  foreach entry [lrange $by_distance 0 [expr {$count - 1}]] {
    lappend moved [get_pins [lindex $entry 1]]
  }

  if {$count <= 4} {
    set cell BUFx4_ASAP7_75t_L
  } elseif {$count <= 16} {
    set cell BUFx6f_ASAP7_75t_L
  } else {
    set cell BUFx10_ASAP7_75t_L
  }
  set units [$block getDbUnitsPerMicron]
  insert_buffer -net $net_name -load_pins $moved -buffer_cell $cell \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  utl::info FLW 951 "eco: $net_name split, $count of [llength $loads] loads behind $cell"
  return 1
}

set split 0
if {$electrical > 0} {
  foreach net_name [violating_nets] {
    incr split [split_loads $block $net_name $split]
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Pin swaps, clones and removed buffers move loads between nets that keep
# their cells, so their old wires would stay. Only resizing and new buffers
# are allowed here, which the wire clean-up below can follow.
if {[sta::worst_slack -corner slow -max] < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Cells that repair left alone are locked, so only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on new, resized or moved cells lose their wires and are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 942 "eco: [dict size $changed] nets to route again"
global_route -end_incremental

# With nothing changed, a detailed route would only go over the whole block
# again (about 40 minutes at the top), so the routed database is kept.
if {[dict size $changed] == 0} {
  file copy -force $::env(ECO_ODB) $::env(ECO_OUT)
  utl::info FLW 948 "eco: repair changed nothing, routed database kept"
  exit
}

source $::env(IRQD_LIB)/global_connect.tcl

# The router can stop on a pin without an access point (DRT-1231) on a net
# that repair did not touch. That net's wires are taken off too and the route
# run again.
for {set attempt 1} {1} {incr attempt} {
  set log_start [file size $::env(ECO_LOG)]
  if {![catch {detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -verbose 1} message]} break
  set log [open $::env(ECO_LOG)]
  seek $log $log_start
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt == 4 || ![llength $pins]} {
    utl::error FLW 943 "eco: detailed route stopped: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 944 "eco: no net on the pin $pin that the router named"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    utl::info FLW 945 "eco: wires of [[$iterm getNet] getName] taken off, route again"
  }
}
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_db $::env(ECO_OUT)
