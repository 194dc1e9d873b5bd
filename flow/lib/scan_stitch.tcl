# ============================================================================
# scan_stitch.tcl : stitches scan flops into chains by location
# ============================================================================
# Runs after global placement without pins. SCAN_CHAINS gives the chains of
# each clock ({main_clk {32 38}} {fabric_clk {39 39}}); by default every
# scan_in bit takes a chain and clocks are not told apart. The flops of a
# clock are cut into vertical bands of equal count, one for each chain. A
# chain runs south through the west half of its band and back north through
# the east half, so both its ends lie near the north edge. SDFH has QN alone,
# so every link inverts, which a shift test must allow for.

set block [ord::get_db_block]
set in_format  [expr {[info exists ::env(SCAN_IN_FORMAT)]  ? $::env(SCAN_IN_FORMAT)  : "scan_in\[%d\]"}]
set out_format [expr {[info exists ::env(SCAN_OUT_FORMAT)] ? $::env(SCAN_OUT_FORMAT) : "scan_out\[%d\]"}]

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 902 "scan_stitch: no port $name"
  }
  return $bterm
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The port's old net keeps its driver, a tie cell in a netlist without scan,
# which goes when nothing else reads it.
proc release_port {bterm} {
  set old_net [$bterm getNet]
  if {$old_net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$old_net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm getSigType] ni {POWER GROUND}} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
  }
}

proc stitch_chain {block chain order in_format out_format} {
  set in_bterm [scan_port $block [format $in_format $chain]]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [format $in_format $chain]]
    $in_bterm connect $previous
  }

  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }

  set out_bterm [scan_port $block [format $out_format $chain]]
  release_port $out_bterm
  $out_bterm connect $previous
}

# ----------------------------------------------------------------------------
# Chains by clock
# ----------------------------------------------------------------------------
if {[info exists ::env(SCAN_CHAINS)]} {
  set groups $::env(SCAN_CHAINS)
} else {
  set count 0
  while {[$block findBTerm [format $in_format $count]] ne "NULL"} {
    incr count
  }
  set groups [list [list * [list 0 [expr {$count - 1}]]]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clocks {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      lappend clocks [sta::get_name $clock]
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst $clocks]
  }
}

set stitched 0
foreach group $groups {
  lassign $group clock range
  lassign $range first last
  set members {}
  foreach flop $flops {
    if {$clock eq "*" || $clock in [lindex $flop 3]} {
      lappend members $flop
    }
  }
  set chains [expr {$last - $first + 1}]
  if {$chains < 1 || [llength $members] == 0} {
    utl::error FLW 903 "scan_stitch: [llength $members] flops on clock $clock for chains $first to $last"
  }

  set members [lsort -integer -index 0 $members]
  set total [llength $members]
  for {set index 0} {$index < $chains} {incr index} {
    set band [lrange $members [expr {$index * $total / $chains}] [expr {($index + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $band $half end]]
    set order {}
    foreach flop [concat $south $north] {
      lappend order [lindex $flop 2]
    }
    stitch_chain $block [expr {$first + $index}] $order $in_format $out_format
    utl::info FLW 904 "scan_stitch: chain [expr {$first + $index}] on clock $clock has [llength $order] flops."
    incr stitched [llength $order]
  }
}

if {$stitched != [llength $flops]} {
  utl::error FLW 905 "scan_stitch: [llength $flops] scan flops, [expr {[llength $flops] - $stitched}] in no chain"
}
