# ============================================================================
# scan_stitch.tcl : top-level scan chains by clock and place
# ============================================================================

set block [ord::get_db_block]

# Chains 32 to 38 take the main_clk flops and chain 39 the fabric_clk flops
set chains_of_clock {main_clk {32 33 34 35 36 37 38} fabric_clk {39}}

# The clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 912 "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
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

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_of_clock $clock]} {
    utl::error FLW 913 "scan_stitch: [$inst getName] is clocked by '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each chain takes a horizontal band of equal count, runs east along its
# southern half and back west along its northern half, so that both ends lie
# at the west edge beside the test port.
set longest 0
dict for {clock chains} $chains_of_clock {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $members]
  set count [llength $chains]
  set index 0
  foreach chain $chains {
    set band [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set order [concat $east $west]
    set longest [expr {max($longest, [llength $order])}]

    set previous [port_net $block "test_scan_in\[$chain\]"]
    foreach entry $order {
      set si [[lindex $entry 2] findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net $block [lindex $entry 2]]
    }

    # The port's old net is a tie cell's until now, which goes once unread
    set out_bterm [$block findBTerm "test_scan_out\[$chain\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      if {![llength [$old_net getBTerms]]} {
        set loads 0
        foreach iterm [$old_net getITerms] {
          if {![$iterm isOutputSignal]} { incr loads }
        }
        if {!$loads} {
          foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]] && [llength [$driver getITerms]] <= 3} {
              odb::dbInst_destroy $driver
            }
          }
          odb::dbNet_destroy $old_net
        }
      }
    }
    $out_bterm connect $previous
    incr index
  }
  utl::info FLW 914 "scan_stitch: $total $clock flops in [llength $chains] chains."
}
utl::info FLW 915 "scan_stitch: the longest chain has $longest flops."
