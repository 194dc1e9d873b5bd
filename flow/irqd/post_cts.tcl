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
# An H-tree over the slice row, built from the slices' clock pins: a root
# at the middle of the four pins, a leaf at the middle of each half, a
# buffer a quarter pitch from each pin, and a last buffer right above each
# pin. Every branch has the same cells, lengths and routing rule, so the
# four pins match at every corner. The last buffer gives the pin a sharp
# edge: inside the slice the clock runs about 1.95 kOhm from the pin to its
# first buffer, and the slice's timing view holds the clock tree path as one
# figure whatever the edge at the pin. Driven over 45 um of trunk wire (T7),
# that buffer saw a 115 ps edge at the fast corner against 57 ps in the
# slice alone, and flat timing put the slice registers about 20 ps later
# than the views did (F4). The port
# reaches the root through a repeated run that all four share. Stages are
# about 60 um apart, as in the tree builder's own tree: with 100 um stages
# (first T6 tree) the trunk scaled 1.56 from fast to slow against the
# register tree's 1.80, and no count of delay buffers met both corners.
set trunk_cell   BUFx12_ASAP7_75t_R
set trunk_height [um 2.16]
set trunk_step   [um 60.0]

set clock_port [$block findBTerm main_clk]
set port_net   [$clock_port getNet]
set register_loads [lmap iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]

set slice_pins {}
foreach entry $::detached_slice_clocks {
  set iterm [[$block findInst [lindex $entry 0]] findITerm main_clk]
  lassign [pin_centre [$iterm getBBox]] x y
  lappend slice_pins [list $x $y $iterm]
}
set slice_pins [lsort -integer -index 0 $slice_pins]
lassign [lmap pin $slice_pins {lindex $pin 0}] pin0 pin1 pin2 pin3
set trunk_y [snap_down [expr {$band_bottom + $trunk_height}] 0.27]
set root_x  [expr {($pin1 + $pin2) / 2}]
set half    [expr {($pin2 - $pin1) / 2}]

# Same-rule routing for every trunk net: double spacing, as the tree builder
# gives its own trunks
set trunk_rule [odb::dbTechNonDefaultRule_create $block slice_trunk]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}

set trunk_cells {}
proc trunk_buffer {name x y input_net} {
  upvar block block trunk_cell trunk_cell trunk_rule trunk_rule trunk_cells trunk_cells
  set master [[ord::get_db] findMaster $trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [snap_down [expr {$x - [$master getWidth] / 2}] 0.054] [snap_down $y 0.27]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  $output_net setNonDefaultRule $trunk_rule
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lappend trunk_cells $inst
  return $output_net
}

# Shared run from the port: down beside the port, then along the strip to
# the root. The port lies at u_config's west edge, so the run keeps just west
# of it.
lassign [pin_centre [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
set config_box [[lindex [masters_named fakeram7_2048x39] 0] getBBox]
set port_x [expr {min($port_x, [$config_box xMin] - [um 4.0])}]
set feed_net $port_net
set feed_index 0
set feed_y [expr {[$core yMax] - [um 1.08]}]
while {$feed_y - $trunk_y > $trunk_step / 2} {
  set feed_net [trunk_buffer slice_trunk_feed$feed_index $port_x $feed_y $feed_net]
  incr feed_index
  set feed_y [expr {$feed_y - $trunk_step}]
}
set feed_x $port_x
while {abs($root_x - $feed_x) > $trunk_step} {
  set feed_x [expr {$feed_x + ($root_x > $feed_x ? $trunk_step : -$trunk_step)}]
  set feed_net [trunk_buffer slice_trunk_feed$feed_index $feed_x $trunk_y $feed_net]
  incr feed_index
}

# Symmetric part: root, two repeaters a third of a slice pitch apart on each
# side, the half's leaf, then a last buffer a quarter pitch either side of it
set root_net [trunk_buffer slice_trunk_root $root_x $trunk_y $feed_net]
set leaves {}
foreach side {west east} sign {-1 1} {
  set net $root_net
  foreach step {1 2} {
    set net [trunk_buffer slice_trunk_${side}_repeat$step [expr {$root_x + $sign * $step * $half * 2 / 3}] $trunk_y $net]
  }
  set leaf_x [expr {$root_x + $sign * 2 * $half}]
  set net [trunk_buffer slice_trunk_${side}_leaf $leaf_x $trunk_y $net]
  foreach near {inner outer} offset [list [expr {-$sign}] $sign] {
    lappend leaves [trunk_buffer slice_trunk_${side}_$near [expr {$leaf_x + $offset * $half / 2}] $trunk_y $net]
  }
}
# Leaves in pin order: west outer, west inner, east inner, east outer. Each
# drives one last buffer on the trunk's line, straight above its pin.
lassign $leaves west_inner west_outer east_inner east_outer
foreach index {0 1 2 3} net [list $west_outer $west_inner $east_inner $east_outer] {
  lassign [lindex $slice_pins $index] pin_x pin_y iterm
  $iterm connect [trunk_buffer slice_trunk_pin$index $pin_x $trunk_y $net]
}
utl::info FLW 942 [format "post_cts: slice trunk of %d buffers, %d of them shared, root at %.2f um" \
  [llength $trunk_cells] $feed_index [to_um $root_x]]

detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
estimate_parasitics -placement

proc slice_clock_arrivals {corner} {
  set arrivals {}
  foreach pin [get_pins u_slice*/main_clk] {
    dict set arrivals [get_full_name $pin] [corner_arrival $pin $corner main_clk]
  }
  return $arrivals
}

sta::worst_slack_cmd max
foreach corner $::env(CORNERS) {
  dict for {name arrival} [slice_clock_arrivals $corner] {
    utl::info FLW 943 [format "post_cts: %s at %.1f ps, %s corner" $name $arrival $corner]
  }
}

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------
# The slices' registers see the edge at their clock pin plus the slice's own
# insertion delay. Buffers go in series between the port and the register
# tree until the registers' mean lies there too, counted as the worst of the
# slow and fast corners. The register tree scales 1.8 times from fast to slow
# and the slices' path (trunk and own tree) 1.73 times, so the buffers are LVT
# (1.7 times): with RVT ones (1.86) the fast corner stayed 35 ps apart from
# the slow one (second T6 tree). The routed tuning can swap them to SLVT.
set register_delay_cell BUFx4_ASAP7_75t_L

proc balance_errors {} {
  set errors {}
  foreach corner $::env(CORNERS) {
    set slices [expr {[mean_of [dict values [slice_clock_arrivals $corner]]] + [slice_latency $corner]}]
    dict set errors $corner [expr {[mean_of [register_arrivals $corner main_clk]] - $slices}]
  }
  return $errors
}

proc worst_of {errors} {
  return [tcl::mathfunc::max {*}[lmap error [dict values $errors] {expr {abs($error)}}]]
}

# Each buffer goes between the port and the one before it. The next one is
# put in only while the delay that the last one added would bring the worst
# corner nearer.
set delay_location [list [to_um $port_x] [to_um [expr {[$core yMax] - [um 2.16]}]]]
set errors [balance_errors]
set steps {}
foreach corner $::env(CORNERS) { dict set steps $corner 0.0 }
set delays 0
while {$delays < 40} {
  set next [dict map {corner error} $errors {expr {$error + [dict get $steps $corner]}}]
  if {$delays > 0 && [worst_of $next] >= [worst_of $errors]} break
  if {[tcl::mathfunc::max {*}[dict values $errors]] >= 0} break
  set register_net [get_nets -of_objects [lindex $register_loads 0]]
  insert_buffer -buffer_cell $register_delay_cell -net $register_net -load_pins $register_loads \
    -location $delay_location -buffer_name register_tree_delay -net_name register_tree_delay
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $register_loads 0]] -filter "direction==output"]
  set register_loads [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  incr delays
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set previous $errors
  set errors [balance_errors]
  set steps [dict map {corner error} $errors {expr {$error - [dict get $previous $corner]}}]
}
set errors [dict map {corner error} $errors {format %.1f $error}]
utl::info FLW 946 "post_cts: $delays delay buffers before the register tree, registers less slices (ps): $errors"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
source $::env(IRQD_LIB)/global_connect.tcl

top_reports cts
top_clock_report cts
