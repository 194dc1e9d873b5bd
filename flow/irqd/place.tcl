# ============================================================================
# place.tcl : after global placement of the top level
# ============================================================================
# Chains are stitched once the flops have their places; the pins were placed
# with the floorplan, so ORFS skips the placement that runs before pins.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slice band registers
# ----------------------------------------------------------------------------
# Scan path and reset registers, held in place through global placement by
# scan_path.tcl, and now left to the legalizer
foreach inst [$block getInsts] {
  if {[regexp {^(slice_scan_\w+|slice_reset_n_band|test_scan_out)\\?\[} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Update capture cells
# ----------------------------------------------------------------------------
# Synthesis names each slice's update capture flops after the flattened
# slice_update_* bus, and an inverter after each flop drives the slice pin.
# Both are moved into the fan-out strip above their own slice's update pins,
# so that the nets into the slice stay short; legalization then spreads them
# there. In T5 they sat up to 180 um west of the pins, and the routed nets
# into u_slice3 broke the slew limit. The placer's fence regions diverged on
# boxes this small (GPL-0305), so the cells are moved after it.
source [file join $::env(IRQD_BLOCK) setup.tcl]

set update_widths {valid 1 op 3 core 4 id 11 data 16}
set box_margin    [um 20.0]

set boxes {}
foreach slice $slices {
  regexp {(\d+)$} [$slice getName] -> index
  set pin_x {}
  foreach iterm [$slice getITerms] {
    if {![string match update_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
    lappend pin_x [lindex [pin_centre [$iterm getBBox]] 0]
  }
  set x0 [expr {[tcl::mathfunc::min {*}$pin_x] - $box_margin}]
  set x1 [expr {[[$slice getBBox] xMax] - [um 2.0]}]
  set y0 [expr {$band_bottom + [um 1.0]}]
  set y1 [expr {$band_bottom + [um $fanout_strip] - [um 1.0]}]
  dict set boxes $index [list $x0 $y0 $x1 $y1]
}

proc move_into {inst box} {
  lassign $box x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set span [expr {$x1 - $x0}]
  set x [expr {$x0 + (($x - $x0) % $span + $span) % $span}]
  set y [expr {$y0 + (($y - $y0) % ($y1 - $y0) + ($y1 - $y0)) % ($y1 - $y0)}]
  $inst setLocation $x $y
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^slice_update_([a-z]+)\\?\[(\d+)\\?\]} [$inst getName] -> field bit]} continue
  set box [dict get $boxes [expr {$bit / [dict get $update_widths $field]}]]
  move_into $inst $box
  incr moved
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set driver [$load getInst]
      if {[$load isOutputSignal] || $driver eq $inst} continue
      if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} continue
      move_into $driver $box
      incr moved
    }
  }
}
utl::info FLW 949 "place: $moved update capture cells moved above their slices"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join $::env(IRQD_BLOCK) scan_stitch.tcl]
source $::env(IRQD_LIB)/global_connect.tcl
