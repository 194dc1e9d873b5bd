# ============================================================================
# macro_clocks.tcl : macro clock pins hung on the register tree
# ============================================================================
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of their registers. Their clock pins are therefore taken off the net
# before the tree is built, and each is joined afterwards to the leaf of the
# register tree whose driver lies nearest to it.

proc detach_macro_clocks {} {
  set block [ord::get_db_block]
  set ::detached_macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      # The kit's SRAM LEFs declare the clock pin USE SIGNAL, so Liberty decides.
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![get_property $pin is_register_clock]} {
        continue
      }
      lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 930 "macro_clocks: [llength $::detached_macro_clocks] macro clock pins detached."
}

# Nets below a root, through non-inverting buffers only, that reach a
# register clock pin
proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^S?DF} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc hang_macro_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::detached_macro_clocks {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set root [$block findNet $root_name]
    lassign [$iterm getAvgXY] found x y

    set best ""
    set best_distance 0
    foreach leaf [register_leaves $root] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 931 "macro_clocks: no register leaf below $root_name for $inst_name/$pin_name"
    }
    $iterm connect $best
    utl::info FLW 932 [format "macro_clocks: %s/%s on %s, driver %.1f um away" $inst_name $pin_name \
      [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}
