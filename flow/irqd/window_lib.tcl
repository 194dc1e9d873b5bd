# ============================================================================
# window_lib.tcl : procedures of the register window plan
# ============================================================================
# Shared by window.tcl, which makes the plan on the timer, and pin_hold.tcl,
# which carries it out. Needs reports.tcl.

# Registers less slice registers per corner (ps): positive when the top's
# registers see the edge late. The slices' registers see the edge at their
# pin, plus their insertion delay from the views, plus what flat timing adds
# to that (WINDOW_SLICE_EXTRA: corner and ps, in pairs).
proc window_errors {} {
  sta::worst_slack_cmd max
  set errors {}
  foreach {corner extra} $::env(WINDOW_SLICE_EXTRA) {
    set pins [lmap pin [get_pins u_slice*/main_clk] {corner_arrival $pin $corner main_clk}]
    if {[llength $pins] != 4 || "" in $pins} {
      utl::error FLW 986 "window: no main_clk arrival at a slice clock pin, corner $corner"
    }
    set slices [expr {[mean_of $pins] + [slice_latency $corner] + $extra}]
    dict set errors $corner [expr {[mean_of [register_arrivals $corner main_clk]] - $slices}]
  }
  return $errors
}

proc window_worst {errors} {
  return [tcl::mathfunc::max {*}[lmap error [dict values $errors] {expr {abs($error)}}]]
}

proc window_format {errors} {
  return [join [lmap {corner error} $errors {format "%s %.1f" $corner $error}] ", "]
}

# The delay buffers between the port and the register tree, in order from
# the port, and the net that they drive into the tree
proc window_chain {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm main_clk] getNet]
  set chain {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match register_tree_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain [$next getName]
    set net [[$next findITerm Y] getNet]
  }
  if {[llength $chain] < 2} { utl::error FLW 987 "window: no delay chain before the register tree" }
  return [list $chain $net]
}

# The register tree's buffers by level from its root, as long as a level
# drives only buffers: the trunk levels that every register shares in turn
proc window_tree_levels {tree_net} {
  set levels {}
  set frontier [list $tree_net]
  while {[llength $frontier]} {
    set buffers {}
    set sinks 0
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
        } else {
          incr sinks
        }
      }
    }
    if {$sinks > 0 || ![llength $buffers]} break
    lappend levels $buffers
    set frontier [lmap inst $buffers {[$inst findITerm Y] getNet}]
  }
  # The last level found drives the registers: it is no trunk level
  return [lrange $levels 0 end-1]
}

proc window_flavour {master flavour} {
  if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master -> stem from]} { return $master }
  return $stem$flavour
}

# Swaps as name and master pairs; returns the pairs that undo them
proc window_apply {swaps} {
  set block [ord::get_db_block]
  set undo {}
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 988 "window: no instance $name" }
    lappend undo $name [[$inst getMaster] getName]
    replace_cell $name $master
  }
  return $undo
}

# Delay buffers go before the middle buffer of the chain, one after another
set window_delay_cell BUFx4_ASAP7_75t_L
proc window_anchor {chain} {
  return [lindex $chain [expr {[llength $chain] / 2}]]
}

proc window_add_delay {chain count} {
  set anchor [window_anchor $chain]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    set load [get_pins $anchor/A]
    set net [get_full_name [get_nets -of_objects $load]]
    set location [[$block findInst $anchor] getLocation]
    set xy [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]]
    insert_buffer -net $net -load_pins $load -buffer_cell $::window_delay_cell -location $xy \
      -buffer_name register_window_delay -net_name register_window_delay
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
    lappend added [get_full_name [get_cells -of_objects $driver]]
  }
  return $added
}
