# ============================================================================
# post_cts.tcl : SRAM clocks, slice trunk, port budgets and repair
# ============================================================================
# As flow/lib/post_cts.tcl, with a balanced slice trunk and the top's own
# reports. The SDC counts port budgets from the mean clock arrival, so it is
# read again on the built tree.

source $::env(IRQD_BLOCK)/reports.tcl
source [file join $::env(IRQD_BLOCK) setup.tcl]

hang_macro_clocks

set ::clock_tree_built 1
read_sdc $::env(IRQD_FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice trunk
# ----------------------------------------------------------------------------
# The tree builder's branches to the four slice clock pins came out up to
# 100 ps apart, the middle two early. Buffers are put in series before each
# early pin, just above its slice, until it lies within 8 ps of the latest.
set trunk_buffer BUFx4_ASAP7_75t_R
set trunk_window 8.0

proc slice_clock_arrivals {} {
  set arrivals {}
  foreach pin [get_pins u_slice*/main_clk] {
    dict set arrivals [get_full_name $pin] [corner_arrival $pin slow main_clk]
  }
  return $arrivals
}

sta::worst_slack_cmd max
for {set round 0} {$round < 12} {incr round} {
  set arrivals [slice_clock_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early {}
  dict for {name arrival} $arrivals {
    if {$latest - $arrival > $trunk_window} { lappend early $name }
  }
  if {![llength $early]} break
  foreach name $early {
    set pin [get_pins $name]
    set iterm [[ord::get_db_block] findITerm $name]
    lassign [pin_centre [$iterm getBBox]] x y
    insert_buffer -buffer_cell $trunk_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [to_um $x] [to_um [expr {$band_bottom + [um 0.54]}]]] \
      -buffer_name slice_trunk_delay -net_name slice_trunk
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
dict for {name arrival} [slice_clock_arrivals] {
  utl::info FLW 942 [format "post_cts: %s at %.1f ps, slow corner" $name $arrival]
}

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------
# The slices' registers see the edge at their clock pin plus the slice's own
# insertion delay. Buffers go in series at the root of the top's register
# tree until the registers' mean lies there too. In T4 the register tree came
# 111 ps earlier with extracted wires than this estimate gave, and the slice
# trunk 50 ps earlier, so the target lies later by the difference.
set register_root_net    main_clk_regs
set register_delay_cell  BUFx4_ASAP7_75t_R
set extraction_allowance 60.0
set register_window      10.0

set root_net [$block findNet $register_root_net]
if {$root_net eq "NULL"} {
  utl::error FLW 945 "post_cts: no net $register_root_net from the tree builder"
}
set root_buffer [lindex [lmap iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} continue
  $iterm getInst
}] 0]
set root_input [get_pins [$root_buffer getName]/A]
set root_place [$root_buffer getLocation]

set pin_mean [mean_of [dict values [slice_clock_arrivals]]]
set register_target [expr {$pin_mean + [slice_latency slow] + $extraction_allowance}]
for {set round 0} {$round < 40} {incr round} {
  set gap [expr {$register_target - [mean_of [register_arrivals slow main_clk]]}]
  if {$gap < $register_window} break
  insert_buffer -buffer_cell $register_delay_cell -net [get_nets -of_objects $root_input] -load_pins $root_input \
    -location [list [to_um [lindex $root_place 0]] [to_um [lindex $root_place 1]]] \
    -buffer_name register_tree_delay -net_name register_tree_delay
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
utl::info FLW 946 [format "post_cts: %d delay buffers at the register tree root, registers at %.1f ps, target %.1f ps" \
  $round [mean_of [register_arrivals slow main_clk]] $register_target]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
source $::env(IRQD_LIB)/global_connect.tcl

top_reports cts
top_clock_report cts
