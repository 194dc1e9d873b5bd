# ============================================================================
# pins.tcl : port pins of irqd, placed by edge
# ============================================================================

proc ports_named {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {![llength $names]} { error "no port matches $pattern" }
  return [lsort -dictionary $names]
}

# Evenly over an edge from one coordinate to another, in list order
proc spread {names edge from to} {
  set die_top [to_um [[[ord::get_db_block] getDieArea] yMax]]
  set step [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer M5 -location [list $position $die_top] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location [list 0 $position] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# ----------------------------------------------------------------------------
# South edge: cluster links
# ----------------------------------------------------------------------------
# Each cluster port stands directly under the slice pin of the same name, on
# the same M5 track, so the link is one straight wire. Flit bits that the top
# ties low leave their slice pins open, and their ports keep the same places.
set index 0
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match cluster_* $pin]} continue
    set port [string map [list cluster_ cluster${index}_] $pin]
    if {[$block findBTerm $port] eq "NULL"} {
      error "[$slice getName]/$pin has no port $port"
    }
    set box [$iterm getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $port -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
  incr index
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# From west to east: AHB-Lite, the fabric clock and reset, messages above the
# translation SRAMs, the main clock and reset over u_config, and the wired
# lines from u_config to the keep-out.
set config_west [to_um $config_x]
set config_east [to_um [expr {$config_x + [$config_master getWidth]}]]
set table_west  [to_um $table_x]

spread [ports_named ahb_*] north [expr {[to_um $slice_x0] + 40}] [expr {$table_west - 44}]
spread {fabric_clk fabric_rst_n} north [expr {$table_west - 44}] [expr {$table_west - 40}]
spread [ports_named msg_*] north [expr {$table_west - 40}] [expr {$config_west - 4}]
spread {main_rst_n main_clk} north [expr {$config_west - 4}] [expr {$config_west + 4}]
spread [ports_named wired_irq*] north [expr {$config_east + 10}] [expr {[to_um $keep_x0] - 2}]

# ----------------------------------------------------------------------------
# West edge: test port
# ----------------------------------------------------------------------------
# Above the slice row only, so that no wire to a slice's north pins has to
# pass the slices. Chain k's input stands beside its output, slices' chains
# (0 to 31) lowest.
set test_pins {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend test_pins "test_scan_in\[$chain\]" "test_scan_out\[$chain\]"
}
lappend test_pins test_mode test_scan_enable
lappend test_pins {*}[ports_named test_bist_*]
spread $test_pins west [expr {[to_um $band_bottom] + 2}] [expr {[to_um [$core yMax]] - 2}]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}
