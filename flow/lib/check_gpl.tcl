# ============================================================================
# check_gpl.tcl : landing checks on a globally placed level
# ============================================================================
# Run through ORFS's run target, with CHECK_ODB naming the database. Fails on
# an SDC name that matches nothing, an unconstrained endpoint, an illegal
# macro or a supply pin off the grid.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set misses 0
proc miss {text} {
  global misses
  puts "check_gpl: $text"
  incr misses
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
utl::teeStringBegin
read_sdc $::env(IRQD_BLOCK)/flow.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    miss "constraint: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  miss "check_setup is not clean"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    miss "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    miss "macro $name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    miss "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    # Cells are not legal yet, so the grid alone is traced.
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      miss "grid of [$net getName]: $message"
    }
  }
}

if {$misses} {
  utl::error FLW 920 "check_gpl: $misses misses"
}
puts "check_gpl: clean"
