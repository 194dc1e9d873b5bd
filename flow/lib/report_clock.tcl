# ============================================================================
# report_clock.tcl : clock insertion delay and skew at one corner
# ============================================================================
# Run through ORFS's run target with CORNERS naming one corner, REPORT_ODB,
# REPORT_SDC and, for a routed database, REPORT_SPEF. Fails when the clock
# has no tree, or when a register on a port path lies further than
# CLOCK_WINDOW_PS from the registers' mean arrival.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[env_var_exists_and_non_empty REPORT_SPEF]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set window $::env(CLOCK_WINDOW_PS)
set report_dir $::env(IRQD_REPORT_DIR)
file mkdir $report_dir

# Late arrival of the rising edge at a clock pin, in ps, or "ideal" where no
# propagated clock reaches it
proc rise_arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return [expr {$arrival eq "" ? "ideal" : $arrival}]
}

sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
set arrivals {}
set ideal 0
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival eq "ideal"} {
    incr ideal
    continue
  }
  dict set arrivals [string map {\\ {}} [get_full_name [$pin instance]]] $arrival
}

set misses 0
set out [open $report_dir/clock_$corner.rpt w]
puts $out "Clock arrival at the registers (ps), corner $corner"
puts $out ""
if {[dict size $arrivals] == 0} {
  puts $out "no register has a propagated clock ($ideal ideal)"
  close $out
  utl::error FLW 960 "report_clock: no clock tree at corner $corner"
}

set values [dict values $arrivals]
set early [tcl::mathfunc::min {*}$values]
set late  [tcl::mathfunc::max {*}$values]
set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts $out [format "%-32s %10d" "registers" [llength $values]]
puts $out [format "%-32s %10d" "registers with ideal clocks" $ideal]
puts $out [format "%-32s %10.1f" "earliest arrival" $early]
puts $out [format "%-32s %10.1f" "mean arrival" $mean]
puts $out [format "%-32s %10.1f" "latest arrival" $late]
puts $out [format "%-32s %10.1f" "skew" [expr {$late - $early}]]
if {$ideal} {
  incr misses
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
puts $out ""
puts $out [format "%-32s %10s %10s" "Macro clock pin" Arrival "From mean"]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq "ideal"} {
      puts $out [format "%-32s %10s" [get_full_name $pin] ideal]
      incr misses
    } else {
      puts $out [format "%-32s %10.1f %10.1f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Static and clock ports are left out, since scan_enable and test_mode reach
# every flop. The netlist is walked through logic up to the first register
# from each input and back to the last one from each output.
proc is_register {inst} {
  return [regexp {^S?DF} [[$inst getMaster] getName]]
}

proc walk {nets forward} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        lappend found [string map {\\ {}} [$inst getName]]
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL"
            && [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {main_clk scan_enable test_mode}
      || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $net
  } else {
    lappend outputs $net
  }
}
set port_registers [concat [walk $inputs 1] [walk $outputs 0]]
set port_registers [lsort -unique $port_registers]

set worst 0.0
set outside {}
foreach name $port_registers {
  if {![dict exists $arrivals $name]} {
    continue
  }
  set offset [expr {[dict get $arrivals $name] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > $window} {
    lappend outside [format "%s %.1f" $name $offset]
  }
}
puts $out ""
puts $out [format "%-32s %10d" "registers on port paths" [llength $port_registers]]
puts $out [format "%-32s %10.1f" "worst offset from mean" $worst]
puts $out [format "%-32s %10.1f" "window" $window]
puts $out [format "%-32s %10d" "outside the window" [llength $outside]]
foreach line [lrange $outside 0 19] {
  puts $out "  $line"
}
incr misses [llength $outside]
close $out

puts [format "report_clock: %s mean %.1f ps, skew %.1f ps, port registers within %.1f ps of the mean, %d misses" \
  $corner $mean [expr {$late - $early}] [expr {abs($worst)}] $misses]
if {$misses} {
  utl::error FLW 961 "report_clock: $misses misses at corner $corner"
}
