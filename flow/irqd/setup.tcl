# ============================================================================
# setup.tcl : floorplan figures shared by the top's scripts
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hooks are sourced inside a procedure, so the helpers below use no globals
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc to_um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Round up or down to a grid given in um, result in dbu
proc snap_up {value grid} { return [expr {int(ceil(double($value) / [um $grid])) * [um $grid]}] }
proc snap_down {value grid} { return [expr {int(floor(double($value) / [um $grid])) * [um $grid]}] }

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc masters_named {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# Plan figures (um)
# ----------------------------------------------------------------------------
set test_strip    20.0
set channel       10.0
set channel_limit 12.0
set keepout_size  25.0
set fanout_strip  10.8
set port_strip    2.16

# Macro origins sit on 0.432 um in x (sites and M5 tracks) and on 2.16 um in
# y (rows and M4 tracks), so that macro pins land on the top's tracks.
set macro_grid_x 0.432
set macro_grid_y 2.16

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]

set slices      [masters_named irqd_slice]
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [$slice_master getWidth]
set slice_height [$slice_master getHeight]

set slice_x0    [snap_up [expr {[$core xMin] + [um $test_strip]}] $macro_grid_x]
set slice_pitch [snap_up [expr {$slice_width + [um $channel]}] $macro_grid_x]
# Eight rows under the slices hold the cluster ports' buffers
set slice_y     [expr {[$core yMin] + [um $port_strip]}]
set band_bottom [expr {$slice_y + $slice_height}]

if {[llength $slices] != 4} {
  error "expected four irqd_slice instances, found [llength $slices]"
}
if {$slice_pitch - $slice_width > [um $channel_limit]} {
  error "slice channel [to_um [expr {$slice_pitch - $slice_width}]] um is over $channel_limit um"
}
if {$slice_x0 + 3 * $slice_pitch + $slice_width > [$core xMax]} {
  error "the slice row does not fit the core"
}

# Keep-out for the cluster's process and thermal monitor, {x0 y0 x1 y1}
set keepout [list [expr {[$die xMax] - [um $keepout_size]}] [expr {[$die yMax] - [um $keepout_size]}] \
  [$die xMax] [$die yMax]]
