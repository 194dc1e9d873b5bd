# ============================================================================
# scan_path.tcl : places the top's band registers of the slices
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Slice scan path registers
# ----------------------------------------------------------------------------
# The wirelength objective leaves a register between two far pins anywhere on
# the line between them. Each west register is put beside its test port pin
# and each band register just above its slice pin, and held there through
# global placement, so that the timing-driven placer buffers the nets from
# those places. place.tcl then leaves them to the legalizer.
# Synthesis names a flop after the net on its output, which for the west
# output registers is the port. The database keeps the brackets escaped. Tie
# cells take the name of the flop that they serve, so only flops are taken.
set registers {}
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  if {[regexp {^(slice_scan_\w+|slice_reset_n_band|test_scan_out)\\?\[(\d+)\\?\]} [$inst getName] -> name index]} {
    dict set registers $name $index $inst
  }
}

proc put_register {registers name chain x y} {
  if {![dict exists $registers $name $chain]} { utl::error FLW 941 "place: no register $name\[$chain\]" }
  set inst [dict get $registers $name $chain]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set west_x [expr {[$core xMin] + [um 2.0]}]
set band_y [expr {$band_bottom + [um 1.08]}]
for {set chain 0} {$chain < 32} {incr chain} {
  set slice [lindex $slices [expr {$chain / 8}]]
  set bit [expr {$chain % 8}]
  foreach {port west band pin} {test_scan_in slice_scan_in_west slice_scan_in_band scan_in
                                test_scan_out test_scan_out slice_scan_out_band scan_out} {
    set bterm [$block findBTerm "$port\[$chain\]"]
    lassign [pin_centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] port_x port_y
    put_register $registers $west $chain $west_x $port_y

    lassign [pin_centre [[$slice findITerm "$pin\[$bit\]"] getBBox]] pin_x pin_y
    put_register $registers $band $chain $pin_x $band_y
  }
}

# ----------------------------------------------------------------------------
# Slice reset registers
# ----------------------------------------------------------------------------
# One above each slice's main_rst_n pin, held as the band scan registers are
foreach slice $slices {
  regexp {(\d+)$} [$slice getName] -> index
  lassign [pin_centre [[$slice findITerm main_rst_n] getBBox]] pin_x pin_y
  put_register $registers slice_reset_n_band $index $pin_x $band_y
}
