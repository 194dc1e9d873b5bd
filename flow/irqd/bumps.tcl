# ============================================================================
# bumps.tcl : supply pins of irqd at its bump sites
# ============================================================================
# Each bump is a 16 um pad over the M9 mesh. Its pin is the part of each M9
# strap of its net that lies under the pad. The sites come from
# power_sources.py, which also writes signoff/irqd.toml's power.sources, so
# the flow stops here if the grid or the outline no longer matches them.

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Sites from the generator
# ----------------------------------------------------------------------------
set generator [file join [file dirname [info script]] power_sources.py]
set sites {}
foreach line [split [exec python3 $generator --sites] "\n"] {
  switch -- [lindex $line 0] {
    pad  { set pad [lindex $line 1] }
    die  { set planned_die [lrange $line 1 end] }
    core { set planned_core [lrange $line 1 end] }
    default { lappend sites $line }
  }
}

foreach {name box} [list die $die core $core] {
  set actual [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [to_um $value]}]
  if {$actual ne [set planned_$name]} {
    error "bumps: $name is $actual, power_sources.py plans for [set planned_$name]"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set half [um [expr {$pad / 2}]]

foreach name {VDD VSS} {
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
  set count 0
  foreach site $sites {
    lassign $site site_net site_x site_y
    if {$site_net ne $name} continue
    set x [um $site_x]
    set y [um $site_y]
    set under {}
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      if {$x1 <= $x - $half || $x0 >= $x + $half || $y0 > $y - $half || $y1 < $y + $half} continue
      lappend under $strap
    }
    set centres [lsort -integer [lmap strap $under {expr {([lindex $strap 0] + [lindex $strap 1]) / 2}}]]
    if {$centres ne [lmap value [lrange $site 3 end] {um $value}]} {
      error "bumps: $name pad at ($site_x, $site_y) lies on M9 straps at\
        [lmap value $centres {to_um $value}], power_sources.py plans [lrange $site 3 end]"
    }
    foreach strap $under {
      lassign $strap x0 x1
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
      $bpin setPlacementStatus FIRM
    }
    incr count
  }
  utl::info FLW 916 "bumps: $name has $count bump sites."
}
