# ============================================================================
# pin_hold.tcl : hold margin at the slices' pins on the routed database
# ============================================================================
# Run through ORFS's run target with HOLD_ODB, HOLD_SPEF, HOLD_OUT, HOLD_LOG
# and PIN_HOLD_MARGIN (ps); HOLD_DRY = 1 stops before the detailed route.
# With WINDOW_PLAN (from window.tcl) it first carries out the register
# window's plan: its Vt swaps, which keep every wire, before the incremental
# route opens, and its delay buffers inside it, so that the pins' hold is
# judged on the clock as it will be and one route serves both.
#
# The top is timed with the slices' views, whose arcs hold the slice's own
# clock tree and first or last stages at nominal delay. Flat timing, with
# the slices' netlists and parasitics, puts the SDC's 5% derates on those
# too, so a path across a slice pin reads worse there at hold. On T8 at the
# fast corner (flat run F5 against the views), the path into
# u_slice0/scan_in[0] read 9.9 ps worse (-1.0 against +8.9 ps) and the path
# out of u_slice3/scan_out[2] 14.4 ps worse (+4.9 against +19.3 ps). Each
# slice pin whose hold slack with the views is below the margin gets delay
# buffers on the top's side of the pin: before an input, after an output.
# With no such pin the database is copied unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(IRQD_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_SPEF)
}

set block [ord::get_db_block]
set report_dir $::env(IRQD_REPORT_DIR)
set margin $::env(PIN_HOLD_MARGIN)
set delay_cell BUFx2_ASAP7_75t_R

# Worst slack of the paths through a pin over the loaded corners: hold is
# worst at fast, setup at slow
proc pin_hold_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {$slack in {"" INF -INF} ? "" : $slack}]
}

proc pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {$slack in {"" INF -INF} ? "" : $slack}]
}

proc short_pins {margin} {
  set short {}
  foreach pin [get_pins u_slice*/*] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[string match *main_clk [get_full_name $pin]] || [string match *fabric_clk [get_full_name $pin]]} continue
    set slack [pin_hold_slack $pin]
    if {$slack ne "" && $slack < $margin} { lappend short [list [get_full_name $pin] $slack] }
  }
  return $short
}

set report [open $report_dir/pin_hold.rpt w]

# ----------------------------------------------------------------------------
# Register window plan
# ----------------------------------------------------------------------------
set window_swaps {}
set window_delays 0
if {[info exists ::env(WINDOW_PLAN)] && $::env(WINDOW_PLAN) ne ""} {
  source $::env(IRQD_BLOCK)/reports.tcl
  source $::env(IRQD_BLOCK)/window_lib.tcl
  set plan [open $::env(WINDOW_PLAN)]
  foreach line [split [read $plan] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    switch -- [lindex $line 0] {
      swap    { lappend window_swaps [lindex $line 1] [lindex $line 2] }
      delays  { set window_delays [lindex $line 1] }
      default { utl::error FLW 979 "pin_hold: unread line in the window plan: $line" }
    }
  }
  close $plan
  set window_start [window_errors]
  window_apply $window_swaps
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if {[info exists window_start]} {
  set window_added [window_add_delay [lindex [window_chain] 0] $window_delays]
  set window_end [window_errors]
  puts $report "Register window plan: [expr {[llength $window_swaps] / 2}] Vt swaps, $window_delays delay buffers"
  puts $report "  registers less slices (ps), before: [window_format $window_start]"
  puts $report "  registers less slices (ps), after:  [window_format $window_end]"
  puts $report ""
  utl::info FLW 969 [format "pin_hold: window plan of %d swaps and %d delay buffers, registers less slices (ps): %s" \
    [expr {[llength $window_swaps] / 2}] $window_delays [window_format $window_end]]
}

puts $report "Slice pins with hold slack below $margin ps (worst corner, fast), with the views"
puts $report ""
set short [short_pins $margin]
foreach entry $short { puts $report [format "  %-40s %7.1f" {*}$entry] }
utl::info FLW 970 [format "pin_hold: %d slice pins below %.1f ps of hold slack" [llength $short] $margin]

if {![llength $short] && ![llength $window_swaps] && $window_delays == 0} {
  puts $report "None: the routed database is kept."
  close $report
  file copy -force $::env(HOLD_ODB) $::env(HOLD_OUT)
  exit
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------

set units [$block getDbUnitsPerMicron]
set index 0
foreach entry $short {
  lassign $entry pin_name slack
  for {set added 0} {$slack < $margin} {incr added} {
    if {$added == 4} { utl::error FLW 971 "pin_hold: $pin_name still $slack ps after four buffers" }
    set pin [get_pins $pin_name]
    set iterm [$block findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[get_property $pin direction] eq "input"} {
      insert_buffer -net $net -load_pins $pin -buffer_cell $delay_cell -location $location \
        -buffer_name slice_pin_hold_$index -net_name slice_pin_hold_net_$index
    } else {
      set loads [lmap load [get_pins -of_objects [get_nets $net]] {
        if {[get_property $load direction] ne "input"} continue
        set load
      }]
      insert_buffer -net $net -load_pins $loads -buffer_cell $delay_cell -location $location \
        -buffer_name slice_pin_hold_$index -net_name slice_pin_hold_net_$index
    }
    incr index
    set slack [pin_hold_slack [get_pins $pin_name]]
    set setup [pin_setup_slack [get_pins $pin_name]]
    puts $report [format "  %-40s buffer %d: hold %7.1f ps, setup %7.1f ps" $pin_name [expr {$added + 1}] $slack $setup]
    if {$setup ne "" && $setup < 0} { utl::error FLW 972 "pin_hold: $pin_name setup $setup ps after a delay buffer" }
  }
}
set setup_slack [sta::worst_slack -corner slow -max]
set hold_slack  [sta::worst_slack -corner fast -min]
puts $report [format "After: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d buffers" $setup_slack $hold_slack $index]
close $report
utl::info FLW 973 [format "pin_hold: %d delay buffers, setup WNS %.1f ps, hold WNS %.1f ps" $index $setup_slack $hold_slack]

# Cells that were there before are locked, so only the new buffers move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets on new or moved cells lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 974 "pin_hold: [dict size $changed] nets to route again"
global_route -end_incremental
source $::env(IRQD_LIB)/global_connect.tcl

if {[info exists ::env(HOLD_DRY)] && $::env(HOLD_DRY)} {
  utl::info FLW 975 "pin_hold: dry run, no detailed route and no database written"
  exit
}

# Vt swaps alone keep every wire: nothing to route
if {![dict size $changed]} {
  check_placement
  write_db $::env(HOLD_OUT)
  exit
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched: that net's wires are taken off too and the route run
# again, as in the flow's ECO.
for {set attempt 1} {1} {incr attempt} {
  set log_start [file size $::env(HOLD_LOG)]
  if {![catch {detailed_route -output_drc $report_dir/5_2_hold_drc.rpt -verbose 1} message]} break
  set log [open $::env(HOLD_LOG)]
  seek $log $log_start
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt == 4 || ![llength $pins]} { utl::error FLW 976 "pin_hold: detailed route stopped: $message" }
  foreach {line pin} $pins {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 977 "pin_hold: no net on the pin $pin" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    utl::info FLW 978 "pin_hold: wires of [[$iterm getNet] getName] taken off, route again"
  }
}
check_placement
write_db $::env(HOLD_OUT)
