# ============================================================================
# floorplan.tcl : macros, keep-out and port pins of irqd
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "placed %-14s %-22s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [to_um $x] [to_um $y] $orient]
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
set index 0
foreach slice $slices {
  place_fixed $slice [expr {$slice_x0 + $index * $slice_pitch}] $slice_y R0
  incr index
}

# ----------------------------------------------------------------------------
# Configuration SRAM
# ----------------------------------------------------------------------------
# Upright over the channel between slices 1 and 2, pins facing west to the
# lookup logic. Its foot stands on the fan-out strip above the slices.
set config_ram [masters_named fakeram7_2048x39]
if {[llength $config_ram] != 1} { error "expected one fakeram7_2048x39" }
set config_master [$config_ram getMaster]

set channel_center [expr {$slice_x0 + $slice_pitch + $slice_width + ($slice_pitch - $slice_width) / 2}]
set config_x [snap_down [expr {$channel_center - [$config_master getWidth] / 2}] $macro_grid_x]
set config_y [snap_up [expr {$band_bottom + [um $fanout_strip]}] $macro_grid_y]
if {$config_y + [$config_master getHeight] > [$core yMax]} { error "u_config is taller than the band" }
place_fixed $config_ram $config_x $config_y R0

# ----------------------------------------------------------------------------
# Translation SRAMs
# ----------------------------------------------------------------------------
# Stacked under the message pins, mirrored so that their pins face east
# across the lookup logic to u_config's pin edge.
set lookup_width 32.4
set table_gap    4.32

set tables [masters_named fakeram7_256x32]
if {[llength $tables] != 2} { error "expected two fakeram7_256x32" }
set table_master [[lindex $tables 0] getMaster]

set table_x [snap_down [expr {$config_x - [um $lookup_width] - [$table_master getWidth]}] $macro_grid_x]
set table_y [snap_down [expr {[$core yMax] - [um $macro_grid_y] - [$table_master getHeight]}] $macro_grid_y]
foreach table $tables {
  place_fixed $table $table_x $table_y MY
  set table_y [snap_down [expr {$table_y - [um $table_gap] - [$table_master getHeight]}] $macro_grid_y]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# No cells and no wires below M7 in the north-east corner. Rows there are cut
# so that neither taps nor follow-pin rails enter it.
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} continue
  set site [$row getSite]
  set sites [expr {($keep_x0 - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
}

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
