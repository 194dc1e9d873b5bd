# ============================================================================
# flat_timing.tcl : timing of irqd with its slices flat
# ============================================================================

set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "slow typical fast"}]
set modes   [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : "func shift bist"}]

proc fail {message} {
  puts "flat_timing: $message"
  exit 1
}

foreach name {FLAT_TOP FLAT_SLICE FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# ----------------------------------------------------------------------------
# Driver: one sta session for each corner and mode
# ----------------------------------------------------------------------------
if {![info exists ::env(FLAT_MODE)]} {
  set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
  set script  [file normalize [info script]]
  set failed  0
  set rows    {}
  set windows {}

  foreach corner $corners {
    foreach mode $modes {
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_MODE)   $mode
      set start  [clock milliseconds]
      set status [catch {exec sta -no_splash -threads $threads -exit $script 2>@1} output]
      set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

      file mkdir [file join $::env(FLAT_OUT) $mode $corner]
      set log [open [file join $::env(FLAT_OUT) $mode $corner session.log] w]
      puts $log $output
      close $log

      set row ""
      foreach line [split $output "\n"] {
        if {[string match "row *" $line]} { set row [lrange $line 1 end] }
        if {[string match "flat_timing:*" $line]} { puts $line }
        if {$mode eq "func" && [regexp {register window, top less slices (\S+) ps} $line -> figure]} {
          dict set windows $corner $figure
        }
      }
      if {$status} {
        puts "flat_timing: $mode $corner failed, see [file join $::env(FLAT_OUT) $mode $corner session.log]"
        set failed 1
      }
      if {$row eq ""} { set row [list - - - - - - - - - - -] }
      lappend rows [list $mode $corner {*}$row [format %.0f $seconds] [expr {$status ? "FAIL" : "ok"}]]
    }
  }

  # Summary table
  set format "%-6s %-6s %10s %10s %10s %10s %16s %16s %15s %15s %12s %10s %8s %7s  %s"
  set table [list [format $format Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" \
    "Cross setup WNS" "Cross setup TNS" "Cross hold WNS" "Cross hold TNS" Unannotated Unclocked \
    "Peak MB" "Time s" Result]]
  foreach row $rows {
    lassign $row mode corner setup_wns setup_tns hold_wns hold_tns cross_setup_wns cross_setup_tns \
      cross_hold_wns cross_hold_tns unannotated unclocked peak seconds result
    lappend table [format $format $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
      $cross_setup_wns $cross_setup_tns $cross_hold_wns $cross_hold_tns $unannotated $unclocked $peak \
      $seconds $result]
  }
  lappend table "Slack in ps. The cross columns count only paths through a slice boundary pin. Threads per session: $threads."

  # Register window: the top's registers within 10 ps of the slices' at
  # every corner timed, in func mode (Specification, section 2.1 Clocks). A
  # corner without its figure fails.
  if {"func" in $modes} {
    set figures {}
    set window_ok 1
    foreach corner $corners {
      if {![dict exists $windows $corner]} {
        lappend figures "$corner none"
        set window_ok 0
      } else {
        set figure [dict get $windows $corner]
        lappend figures "$corner $figure"
        if {![string is double -strict $figure] || abs($figure) > 10.0} { set window_ok 0 }
      }
    }
    lappend table "Register window, func mode, top less slices (ps, at most 10 apart): [join $figures {, }]: [expr {$window_ok ? {PASS} : {FAIL}}]"
    if {!$window_ok} { set failed 1 }
  }
  set summary [open [file join $::env(FLAT_OUT) summary.rpt] w]
  puts $summary [join $table "\n"]
  close $summary
  puts ""
  puts [join $table "\n"]
  exit $failed
}

# ----------------------------------------------------------------------------
# Session inputs
# ----------------------------------------------------------------------------
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    [file join $::env(FLAT_OUT) $mode $corner]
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

lassign [level_files $::env(FLAT_TOP) $corner]   top_netlist top_spef
lassign [level_files $::env(FLAT_SLICE) $corner] slice_netlist slice_spef
set sdc_folder [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "constraints"}]
set sdc [need $sdc_folder/irqd.$mode.sdc]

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

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_clean {} "read_verilog $slice_netlist" { read_verilog $slice_netlist }
read_clean {} "read_verilog $top_netlist" { read_verilog $top_netlist }
read_clean {} "link_design irqd" { link_design irqd }

# Every SPEF is read before the first delay calculation, and the top's before
# the slices', because OpenSTA 3.1 otherwise keeps only part of the
# parasitics of the nets that cross into a slice.
read_clean {} "read_spef $top_spef" { read_spef $top_spef }
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_clean {} "read_spef -path $instance $slice_spef" { read_spef -path $instance $slice_spef }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver whose net reaches no load (the tree builder's dummy loads, an
# unread input) has nothing to annotate and is not counted. Loads are found
# through the slice boundary, and a name that cannot be looked up counts as
# a loaded net.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  fail "annotation report not understood"
}
set missing 0
set report [open $out/unannotated.rpt w]
puts $report [format "%-8s %s" Loads Driver]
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
  puts $report [format "%-8s %s" $loads $name]
  if {$loads ne "0"} {
    incr missing
    if {$missing <= 20} { puts "flat_timing: no parasitics on $name ($loads loads)" }
  }
}
close $report
puts "flat_timing: $mode $corner: $missing loaded nets without parasitics ($unannotated drivers unannotated, $partial partly)"
if {$missing} { fail "$mode $corner: unannotated nets" }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the top's own registers, as in the top's
# sign-off, where the slices are macros. The helper that the SDC sources
# would take every register of the flat netlist, so its register search is
# narrowed each time it is sourced.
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

# The top's SDC of the mode, read with the tree built. The slice SRAMs take
# the derates of the slice's own SDC, which is not read here. OpenSTA warns
# (1010) that main_clk and fabric_clk have no common period, as it does for
# the top alone.
set ::clock_tree_built 1
read_clean {1010} "read_sdc $sdc" {
  read_sdc $sdc
  set slice_rams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
  set_timing_derate -early 0.90 -cell_delay $slice_rams
  set_timing_derate -late  1.10 -cell_delay $slice_rams
  set_timing_derate -early 1.10 -cell_check $slice_rams
  set_timing_derate -late  1.10 -cell_check $slice_rams
  set_propagated_clock [all_clocks]
}
if {[info procs ::clock_arrival::all_latencies] eq ""} { fail "$sdc does not source the port budget helper" }

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# test_mode is held at its loads past the buffers, so that the clock gates'
# SE pins can be left out. OpenSTA passes no rising edge through an ICG whose
# SE is held at 1, which would leave the registers behind it untimed.
proc hold_loads {pin value} {
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_load] || [$load is_hierarchical]} continue
    set cell [get_property [$load instance] ref_name]
    if {[string match ICG* $cell] && [get_property $load lib_pin_name] eq "SE"} {
      incr ::free_gates
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      hold_loads [[$load instance] find_pin Y] $value
    } elseif {[string match INV* $cell]} {
      hold_loads [[$load instance] find_pin Y] [expr {!$value}]
    } else {
      set_case_analysis $value $load
    }
  }
  $pins finish
}

# test_scan_enable is left free, so both shift and capture paths are timed at
# the shift clocks.
if {$mode eq "shift"} {
  set free_gates 0
  read_clean {} "shift mode case analysis" {
    unset_case_analysis [get_ports {test_mode test_scan_enable}]
    hold_loads [sta::get_port_pin_error port [get_ports test_mode]] 1
  }
  puts "flat_timing: $mode $corner: test_mode held at 1 but on $free_gates clock gate SE pins"
}

# ----------------------------------------------------------------------------
# Slack and clock arrival
# ----------------------------------------------------------------------------
set figures {}
foreach delay {max min} {
  lappend figures [format %.1f [sta::worst_slack -$delay]] [format %.1f [sta::total_negative_slack -$delay]]
}

proc level_of {pin} {
  return [expr {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> level] ? $level : "top"}]
}

# Latest rising arrival of main_clk, clock gates left out, as in the top's
# own clock report. Every register and SRAM of the design takes the rising
# edge, so one that no rising clock edge reaches is not timed at all.
set main_registers {}
foreach pin [all_registers -clock_pins -rise_clock main_clk] { dict set main_registers [get_full_name $pin] 1 }
set clock_pins [all_registers -clock_pins]
foreach ram [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  lappend clock_pins [get_pins [get_full_name $ram]/clk]
}
set arrivals  {}
set unclocked {}
foreach pin $clock_pins {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    lappend unclocked [get_full_name $pin]
  } elseif {[dict exists $main_registers [get_full_name $pin]]} {
    dict lappend arrivals [level_of $pin] $arrival
  }
}

# Budget reference over the top's registers, as used, and over all registers
set references {}
foreach clock {main_clk fabric_clk} {
  set all_means {}
  dict for {pin corners} [dict get [::clock_arrival::all_latencies] $clock] {
    lappend all_means [lindex [dict values $corners] 0]
  }
  set all_mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$all_means] / [llength $all_means]}]]
  lappend references $clock [mean_clock_arrival $clock] $all_mean
}
set report [open $out/clock.rpt w]
puts $report "Arrival of main_clk at the registers, $mode mode, $corner corner (ps)"
puts $report ""
puts $report [format "%-10s %10s %10s %10s %10s" Level Registers Earliest Mean Latest]
dict for {level values} $arrivals {
  puts $report [format "%-10s %10d %10.1f %10.1f %10.1f" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
puts $report ""

# Register window: the top's mean less the mean of the four slices' means,
# and the edge at each slice's clock pin, which the top's flow balances from
set slice_means [lmap level [lsort [dict keys $arrivals]] {
  if {$level eq "top"} continue
  set values [dict get $arrivals $level]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}]
set top_values [dict get $arrivals top]
set window [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values] - \
                  [tcl::mathop::+ {*}$slice_means] / [llength $slice_means]}]
puts $report [format "%-24s %10.1f" "Top less slices" $window]
puts [format "flat_timing: %s %s: register window, top less slices %.1f ps" $mode $corner $window]
# A hierarchical pin has no arrival of its own: the edge there is read at
# the cells that the pin's net reaches inside the slice
puts $report [format "%-24s %10s" "Slice clock pin" Arrival]
foreach slice [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $slice/main_clk]] {
    set name [get_full_name $pin]
    if {$name eq "$slice/main_clk" || ![string match $slice/* $name]} continue
    if {[get_property $pin direction] ne "input"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend loads $arrival }
  }
  if {![llength $loads]} { fail "$mode $corner: no cell on $slice/main_clk inside the slice" }
  puts $report [format "%-24s %10.1f" $slice/main_clk [tcl::mathfunc::max {*}$loads]]
}
puts $report ""
puts $report [format "%-12s %16s %16s %10s" "Port budget" "Top registers" "All registers" Difference]
foreach {clock top_mean all_mean} $references {
  puts $report [format "%-12s %16.1f %16.1f %10.1f" $clock $top_mean $all_mean [expr {$all_mean - $top_mean}]]
  puts [format "flat_timing: %s %s: %s budget reference %.1f ps (top registers), %.1f ps over all registers" \
    $mode $corner $clock $top_mean $all_mean]
}
puts $report ""
puts $report "[llength $unclocked] register and SRAM clock pins see no rising clock edge"
foreach name [lrange $unclocked 0 19] { puts $report "  $name" }
close $report

# ----------------------------------------------------------------------------
# Worst endpoints and paths
# ----------------------------------------------------------------------------
set report [open $out/endpoints.rpt w]
foreach {delay kind} {max Setup min Hold} {
  puts $report "$kind slack of the worst 10 endpoints, $mode mode, $corner corner (ps)"
  puts $report ""
  puts $report [format "%9s  %-18s %s" Slack Levels "Endpoint / startpoint"]
  set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 9] {
    set from [get_property $end startpoint]
    set to   [get_property $end endpoint]
    puts $report [format "%9.1f  %-18s %s" [get_property $end slack] "[level_of $from] > [level_of $to]" \
      [get_full_name $to]]
    puts $report [format "%9s  %-18s %s" "" "" [get_full_name $from]]
  }
  puts $report ""
}
close $report

report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $out/setup_path.rpt
report_checks -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $out/hold_path.rpt

# ----------------------------------------------------------------------------
# Paths across the slice boundary
# ----------------------------------------------------------------------------
set boundary {}
foreach pin [get_pins u_slice*/*] {
  if {![string match */main_clk [get_full_name $pin]]} { lappend boundary $pin }
}

# A path end is freed by the next search, so its slack is taken at once
foreach delay {max min} {
  set worst [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} { fail "$mode $corner: no $delay path crosses the slice boundary" }
  set wns [get_property [lindex $worst 0] slack]
  set endpoints {}
  foreach end [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
      dict set endpoints $endpoint $slack
    }
  }
  set tns [expr {[dict size $endpoints] ? [tcl::mathop::+ {*}[dict values $endpoints]] : 0.0}]
  lappend figures [format %.1f $wns] [format %.1f $tns]
}

report_checks -through $boundary -path_delay max -format full_clock_expanded -fields {cap slew fanout} \
  -digits 1 > $out/boundary_setup_path.rpt
report_checks -through $boundary -path_delay min -format full_clock_expanded -fields {cap slew fanout} \
  -digits 1 > $out/boundary_hold_path.rpt

# ----------------------------------------------------------------------------
# Summary row
# ----------------------------------------------------------------------------
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
puts "row $figures $missing [llength $unclocked] [expr {$peak / 1024}]"
if {[llength $unclocked]} { fail "$mode $corner: [llength $unclocked] register and SRAM clock pins see no rising clock edge" }
