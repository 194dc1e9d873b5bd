# ============================================================================
# bumps.tcl : supply pins of irqd at its bump sites
# ============================================================================
# Each bump is a 16 um pad over the M9 mesh. Its pin is the part of each M9
# strap of its net that lies under the pad. The same sites, as feed points on
# those straps, go to power_sources.toml in the report folder, whose lists are
# signoff/irqd.toml's power.sources.

source [file join [file dirname [info script]] setup.tcl]

# Bump map (um): 54 um apart on each rail, VDD and VSS in a checkerboard. A
# VDD pad is centred on a VSS strap so that it covers the two VDD straps
# beside it, and the other way round. Sites stop where a pad would leave the
# M9 straps or touch the keep-out.
set pad   16.0
set pitch 54.0
set first {VDD {24.84 27.0} VSS {51.84 54.0}}

set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set half [um [expr {$pad / 2}]]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set sources [open [file join $::env(IRQD_REPORT_DIR) power_sources.toml] w]

dict for {name origin} $first {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }

  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  puts $sources "$name = \["
  set sites 0
  for {set x [um [lindex $origin 0]]} {$x + $half < [$core xMax]} {incr x [um $pitch]} {
    for {set y [um [lindex $origin 1]]} {$y + $half < [$core yMax]} {incr y [um $pitch]} {
      if {$x + $half > $keep_x0 && $y + $half > $keep_y0} continue
      set under {}
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x1 <= $x - $half || $x0 >= $x + $half || $y0 > $y - $half || $y1 < $y + $half} continue
        lappend under [list $x0 $x1]
      }
      if {[llength $under] != 2} continue
      set points {}
      foreach strap $under {
        lassign $strap x0 x1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
        $bpin setPlacementStatus FIRM
        foreach offset {-5.0 0.0 5.0} {
          lappend points [format {["M9", %.2f, %.1f]} [to_um [expr {($x0 + $x1) / 2}]] [expr {[to_um $y] + $offset}]]
        }
      }
      puts $sources "  [join $points {, }],"
      incr sites
    }
  }
  puts $sources "\]"
  utl::info FLW 916 "bumps: $name has $sites bump sites."
}
close $sources
