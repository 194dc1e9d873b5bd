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
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
source $::env(IRQD_LIB)/global_connect.tcl

top_reports cts
top_clock_report cts
