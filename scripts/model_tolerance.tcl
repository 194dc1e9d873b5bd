# ============================================================================
# model_tolerance.tcl : slice models against flat timing at the slice pins
# ============================================================================

set corners [expr {[info exists ::env(TOLERANCE_CORNERS)] ? $::env(TOLERANCE_CORNERS) : "slow typical fast"}]
set root    [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "model_tolerance: $message"
  exit 1
}

foreach name {TOLERANCE_TOP TOLERANCE_SLICE TOLERANCE_VIEWS TOLERANCE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# ----------------------------------------------------------------------------
# Driver: model session, then flat session, for each corner
# ----------------------------------------------------------------------------
# The sessions run one after the other, never side by side, so that a flat
# session's 3 GB is the most that this script holds at any time.
if {![info exists ::env(TOLERANCE_SESSION)]} {
  set threads  [expr {[info exists ::env(TOLERANCE_THREADS)] ? $::env(TOLERANCE_THREADS) : 2}]
  set script   [file normalize [info script]]
  set failed   0
  set complete {}
  set rows     {}

  foreach corner $corners {
    set corner_ok 1
    foreach session {model flat} {
      set ::env(TOLERANCE_CORNER)  $corner
      set ::env(TOLERANCE_SESSION) $session
      set folder [file join $::env(TOLERANCE_OUT) $corner $session]
      file delete -force $folder
      file mkdir $folder
      set start   [clock milliseconds]
      set status  [catch {exec sta -no_splash -threads $threads -exit $script 2>@1} output]
      set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

      # Session log and summary row
      set log [open [file join $folder session.log] w]
      puts $log $output
      close $log

      set row [list - - - -]
      foreach line [split $output "\n"] {
        if {[string match "row *" $line]} { set row [lrange $line 1 end] }
        if {[string match "model_tolerance:*" $line]} { puts $line }
      }
      if {!$status && ![file exists [file join $folder pins.tsv]]} {
        puts "model_tolerance: $session $corner wrote no pins.tsv"
        set status 1
      }
      if {$status} {
        puts "model_tolerance: $session $corner failed, see [file join $folder session.log]"
        set failed 1
        set corner_ok 0
      }
      lappend rows [list $corner $session {*}$row [format %.0f $seconds] [expr {$status ? "FAIL" : "ok"}]]
    }
    if {$corner_ok} { lappend complete $corner }
  }

  # Session table
  set format "%-8s %-7s %10s %10s %6s %8s %7s  %s"
  set table [list [format $format Corner Session "Setup WNS" "Hold WNS" Pins "Peak MB" "Time s" Result]]
  foreach row $rows {
    lassign $row corner session setup hold pins peak seconds result
    lappend table [format $format $corner $session $setup $hold $pins $peak $seconds $result]
  }
  lappend table "Slack in ps, func mode. Threads per session: $threads."
  set summary [open [file join $::env(TOLERANCE_OUT) sessions.rpt] w]
  puts $summary [join $table "\n"]
  close $summary
  puts ""
  puts [join $table "\n"]
  puts ""

  # Comparison of the complete corners
  if {[llength $complete]} {
    set status [catch {exec python3 [file join [file dirname $script] model_tolerance.py] \
                         --top $::env(TOLERANCE_TOP) $::env(TOLERANCE_OUT) {*}$complete 2>@1} output]
    puts $output
    if {$status} { set failed 1 }
  }
  if {[llength $complete] < [llength $corners]} {
    puts "model_tolerance: compared [llength $complete] of [llength $corners] corners"
  }
  exit $failed
}

# ----------------------------------------------------------------------------
# Session inputs
# ----------------------------------------------------------------------------
set session $::env(TOLERANCE_SESSION)
set corner  $::env(TOLERANCE_CORNER)
set out     [file join $::env(TOLERANCE_OUT) $corner $session]
set slices  {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out

proc need {path} {
  if {[llength $path] != 1 || ![file readable $path]} { fail "missing $path" }
  return $path
}

# A level is given by its flow build folder (6_final.v, 6_final.spef) or by
# a sign-off run folder, which holds one extraction for each corner.
proc level_files {folder corner} {
  if {[file exists $folder/6_final.v]} {
    return [list [need $folder/6_final.v] [need $folder/6_final.spef]]
  }
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  return [list [need $folder/layout/final.v] [need $folder/parasitics/$kit_corner.spef]]
}

lassign [level_files $::env(TOLERANCE_TOP) $corner] top_netlist top_spef
if {$session eq "flat"} {
  lassign [level_files $::env(TOLERANCE_SLICE) $corner] slice_netlist slice_spef
} else {
  set slice_view [need [file join $::env(TOLERANCE_VIEWS) irqd_slice_$corner.lib]]
}
set sdc_folder [expr {[info exists ::env(TOLERANCE_SDC_DIR)] ? $::env(TOLERANCE_SDC_DIR) : "$root/constraints"}]
set sdc [need $sdc_folder/irqd.func.sdc]

# Runs one read and fails on an error or on any warning not listed
proc read_clean {allowed label body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set output [sta::redirect_string_end]
  set warnings 0
  foreach line [split $output "\n"] {
    if {[regexp {^Warning (\d+):} $line -> id] && $id in $allowed} continue
    if {[regexp {^(Warning|Error)} $line] && [incr warnings] > 10} continue
    if {$line ne ""} { puts $line }
  }
  if {$status} { fail "$label: $message" }
  if {$warnings} { fail "$label: $warnings warnings" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set kit [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# The kit's own timing groups on output pins (1212) are expected
foreach vt {R L SL} {
  foreach {family version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set pattern $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${kit_corner}_nldm_${version}.lib*
    set lib [glob -nocomplain $pattern]
    if {[llength $lib] != 1} { fail "no single Liberty file matches $pattern" }
    read_clean {1212} "read_liberty $lib" { read_liberty $lib }
  }
}

# The SRAMs have a typical view only, which serves every corner
foreach ram {fakeram7_2048x39 fakeram7_256x32 fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  set lib [need $kit/lib/NLDM/$ram.lib]
  read_clean {} "read_liberty $lib" { read_liberty $lib }
}
if {$session eq "model"} {
  read_clean {} "read_liberty $slice_view" { read_liberty $slice_view }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# Every SPEF is read before the first delay calculation, and the top's before
# the slices', because OpenSTA 3.1 otherwise keeps only part of the
# parasitics of the nets that cross into a slice.
if {$session eq "flat"} {
  read_clean {} "read_verilog $slice_netlist" { read_verilog $slice_netlist }
}
read_clean {} "read_verilog $top_netlist" { read_verilog $top_netlist }
read_clean {} "link_design irqd" { link_design irqd }
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} { fail "$session $corner: no instance $slice" }
}

read_clean {} "read_spef $top_spef" { read_spef $top_spef }
if {$session eq "flat"} {
  foreach slice $slices {
    read_clean {} "read_spef -path $slice $slice_spef" { read_spef -path $slice $slice_spef }
  }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver whose net reaches no load has nothing to annotate and is not
# counted, and a name that cannot be looked up counts as a loaded net.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts $annotation
  fail "annotation report not understood"
}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set loads 0
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet $name]
  if {$pin ne ""} {
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} { if {[[$pins next] is_load]} { incr loads } }
    $pins finish
  } elseif {$net ne ""} {
    set loads [llength [sta::net_load_pins $net]]
  } else {
    set loads unknown
  }
  if {$loads ne "0" && [incr missing] <= 20} { puts "model_tolerance: no parasitics on $name ($loads loads)" }
}
if {$missing} { fail "$session $corner: $missing loaded nets without parasitics" }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the top's own registers, as in the top's
# sign-off, where the slices are macros and are skipped. Here the model's
# clock pin and the flat slice's registers would both count, so the helper's
# register search is narrowed to the top each time the SDC sources it.
proc top_registers_only {args} {
  if {[info procs ::clock_arrival::latencies] eq "" ||
      [string match *all_latencies* [info body ::clock_arrival::latencies]]} return
  if {[info procs ::clock_arrival::all_latencies] ne ""} { rename ::clock_arrival::all_latencies {} }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![string match u_slice* [sta::get_full_name $pin]]} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only

# The slice SRAMs of the flat netlist take the derates of the slice's own
# SDC, which is not read. OpenSTA warns (1010) that main_clk and fabric_clk
# have no common period.
set ::clock_tree_built 1
read_clean {1010} "read_sdc $sdc" {
  read_sdc $sdc
  if {$session eq "flat"} {
    set slice_rams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
    set_timing_derate -early 0.90 -cell_delay $slice_rams
    set_timing_derate -late  1.10 -cell_delay $slice_rams
    set_timing_derate -early 1.10 -cell_check $slice_rams
    set_timing_derate -late  1.10 -cell_check $slice_rams
  }
  set_propagated_clock [all_clocks]
}
if {[info procs ::clock_arrival::all_latencies] eq ""} { fail "$sdc does not source the port budget helper" }

# Budget references
set report [open $out/references.tsv w]
puts $report [join {clock reference mean} "\t"]
foreach clock {main_clk fabric_clk} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} { fail "$session $corner: no single budget reference for $clock" }
  set reference [lindex [split [lindex $chosen 0] ,] 1]
  set mean [format %.1f [mean_clock_arrival $clock]]
  puts $report [join [list $clock $reference $mean] "\t"]
  puts "model_tolerance: $session $corner: $clock budget from $reference, top mean $mean ps"
}
close $report

# ----------------------------------------------------------------------------
# Figures at the slice pins
# ----------------------------------------------------------------------------
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# Leaf loads on the slice's side of the pin (inside) or on the top's side.
# In the model session the model pin itself is the only load inside.
proc pin_loads {pin slice inside} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_load] || [$load is_hierarchical]} continue
    if {[string match $slice/* [get_full_name $load]] == $inside} { lappend found $load }
  }
  $pins finish
  return $found
}

proc worst {values side} {
  set values [lmap value $values { if {![finite $value]} continue; set value }]
  if {![llength $values]} { return none }
  return [format %.2f [tcl::mathfunc::$side {*}$values]]
}

# A data pin is judged by the slack at the loads past it, on the slice's
# side for an input and on the top's side for an output, since every path
# through such a load crosses the pin. The clock pin is judged by its edge
# there. CRPR is off while the slack is read: OpenSTA's pin slack takes the
# CRPR credit of the worst path at the endpoint, which may be another path's
# (39.1 ps at the slow corner on u_bist.slice_fail_q[0], from a top register
# that shares the top's tree), so with CRPR on a pin can read better than
# any path through it.
sta::set_crpr_enabled 0

# Pin figures
set rows {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    # The views list the supply pins as plain inputs
    if {$port in {VDD VSS}} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} { fail "$session $corner: [get_full_name $pin] is $direction" }
    set loads [pin_loads $pin $slice [expr {$direction eq "input"}]]
    set setup -
    set hold  -
    set late  -
    set early -
    set slew  [worst [lmap load $loads { get_property $load slew_max }] max]
    if {$port ne "main_clk"} {
      set setup [worst [lmap load $loads { get_property $load slack_max }] min]
      set hold  [worst [lmap load $loads { get_property $load slack_min }] min]
    }
    if {$direction eq "output" || $port eq "main_clk"} {
      set late  [worst [concat {*}[lmap load $loads {
        list [get_property $load arrival_max_rise] [get_property $load arrival_max_fall] }]] max]
      set early [worst [concat {*}[lmap load $loads {
        list [get_property $load arrival_min_rise] [get_property $load arrival_min_fall] }]] min]
    }
    lappend rows [list $slice $port $direction [llength $loads] $setup $hold $late $early $slew]
  }
}
if {![llength $rows]} { fail "$session $corner: no slice pins found" }

# Pin table
set tsv [open $out/pins.tsv w]
puts $tsv [join {slice port direction loads setup hold late early slew} "\t"]
foreach row [lsort -index 0 [lsort -dictionary -index 1 $rows]] { puts $tsv [join $row "\t"] }
close $tsv

# ----------------------------------------------------------------------------
# Path search
# ----------------------------------------------------------------------------
# One timed pin of each port name on each slice copy is searched through the
# slice pin itself with CRPR on, as sign-off times. It must give the slack
# read above, which holds while no path across a slice pin shares clock
# buffers in the top with the path that captures it.
sta::set_crpr_enabled 1
set searched 0
set seen {}
foreach row $rows {
  lassign $row slice port direction loads setup hold
  set name [regsub {\[\d+\]$} $port ""]
  if {[dict exists $seen $slice $name] || ![finite $setup] || ![finite $hold]} continue
  dict set seen $slice $name 1
  foreach {delay figure} [list max $setup min $hold] {
    set ends [find_timing_paths -through [get_pins $slice/$port] -path_delay $delay -group_path_count 1 \
                -sort_by_slack]
    set found [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
    if {![finite $found] || abs($found - $figure) > 0.05} {
      fail "$session $corner: $slice/$port $delay slack $figure ps at its loads, $found ps by path search"
    }
    incr searched
  }
}
puts "model_tolerance: $session $corner: [llength $rows] pins, $searched path searches agree"

# ----------------------------------------------------------------------------
# Summary row
# ----------------------------------------------------------------------------
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
puts [format "row %.1f %.1f %d %d" [sta::worst_slack -max] [sta::worst_slack -min] [llength $rows] [expr {$peak / 1024}]]
