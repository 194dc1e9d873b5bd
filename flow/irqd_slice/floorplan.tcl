# ============================================================================
# floorplan.tcl : macro placement of the redistributor slice
# ============================================================================
# Every SRAM has its pins on its west edge when placed R0, so MY turns them
# east. None is turned by 90 degrees, since its fins must run with the cells'.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x      [expr {double([$core xMin]) / $dbu}]
set core_y      [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Gaps between macros are twice the row halo, so no sliver of rows too short
# for its taps is left between them.
set halo [expr {max($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y))}]
set gap  [expr {2 * $halo}]

proc find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[[$inst getBlock] getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# place_macro snaps to the pin grid, so a place is first rounded down onto it
# (0.048 um, the M4 pitch) to keep the macro inside the core.
proc place {inst x y orientation} {
  set pitch 0.048
  set x [expr {ceil($x / $pitch - 1e-6) * $pitch}]
  set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set pending [find_macro $block fakeram_256x128 *pending*]
set mirror  [find_macro $block fakeram7_64x256 *mirror*]
set summary [find_macro $block fakeram7_64x256 *summary*]
set private [find_macro $block fakeram7_128x64 *private*]

# ----------------------------------------------------------------------------
# u_pending: west edge, full height, pins east into the loop column
# ----------------------------------------------------------------------------
lassign [macro_size $pending] pending_width pending_height
place $pending $core_x [expr {$core_y + ($core_height - $pending_height) / 2}] MY

# ----------------------------------------------------------------------------
# u_mirror and u_private: east of the loop column, pins west into it
# ----------------------------------------------------------------------------
set column_x [expr {$core_x + $pending_width + $::env(IRQD_LOOP_WIDTH)}]
lassign [macro_size $mirror] mirror_width mirror_height
set mirror_y [expr {$core_y + $core_height - $mirror_height}]
place $mirror $column_x $mirror_y R0

lassign [macro_size $private] private_width private_height
place $private $column_x [expr {$mirror_y - $gap - $private_height}] R0

# ----------------------------------------------------------------------------
# u_summary: north half, pins east into the summary column
# ----------------------------------------------------------------------------
lassign [macro_size $summary] summary_width summary_height
set summary_x [expr {$column_x + $mirror_width + $gap}]
place $summary $summary_x [expr {$core_y + $core_height - $summary_height}] MY

set summary_column [expr {$core_x + $core_width - $summary_x - $summary_width}]
utl::info FLW 911 [format "floorplan: loop column %.2f um, summary column %.2f um, south strip %.2f um" \
  $::env(IRQD_LOOP_WIDTH) $summary_column [expr {$mirror_y - $gap - $private_height - $halo - $core_y}]]
