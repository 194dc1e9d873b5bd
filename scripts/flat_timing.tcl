# ============================================================================
# flat_timing.tcl : timing of irqd with its slices flat
# ============================================================================
# Run from the project root as: sta -no_splash -exit scripts/flat_timing.tcl
# FLAT_TOP and FLAT_SLICE name the sign-off run folders of the two levels,
# whose layout/final.v and parasitics/SS.spef and FF.spef are read. FLAT_MODES
# (default "func shift bist") picks the modes, and reports go to FLAT_OUT
# (default build/flat_timing). Each mode is timed in an sta
# session of its own, and the script fails when a file is missing, a SPEF
# leaves a driver unannotated, or a session fails.

set modes   [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : "func shift bist"}]
set corners {slow fast}
set slices  {u_slice0 u_slice1 u_slice2 u_slice3}

proc need {path} {
  if {![file readable $path]} {
    puts "flat_timing: missing $path"
    exit 1
  }
  return $path
}

# ----------------------------------------------------------------------------
# Driver: one session for each mode
# ----------------------------------------------------------------------------
if {![info exists ::env(FLAT_MODE)]} {
  set failed 0
  set rows {}
  foreach mode $modes {
    set ::env(FLAT_MODE) $mode
    if {[catch {exec sta -no_splash -exit [info script] 2>@1} output]} {
      puts $output
      puts "flat_timing: mode $mode failed"
      set failed 1
      continue
    }
    foreach line [split $output "\n"] {
      if {[string match "row *" $line]} { lappend rows [lrange $line 1 end] }
      if {[string match "flat_timing:*" $line]} { puts $line }
    }
  }

  puts ""
  puts [format "%-6s %-6s %12s %12s %12s %12s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  foreach row $rows {
    puts [format "%-6s %-6s %12s %12s %12s %12s" {*}$row]
  }
  puts "(ps)"
  exit $failed
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set mode $::env(FLAT_MODE)
set top   [need $::env(FLAT_TOP)]
set slice [need $::env(FLAT_SLICE)]
set kit   [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

define_corners {*}$corners
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  # The SRAMs have a typical view only, which serves both corners
  foreach ram {fakeram7_2048x39 fakeram7_256x32 fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_liberty -corner $corner [need $kit/lib/NLDM/$ram.lib]
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog [need $slice/layout/final.v]
read_verilog [need $top/layout/final.v]
link_design irqd

# Sign-off names each SPEF after the kit's corner
foreach {corner kit_corner} {slow SS fast FF} {
  read_spef -name $corner -corner $corner [need $top/parasitics/$kit_corner.spef]
  foreach instance $slices {
    read_spef -name $corner -corner $corner -path $instance [need $slice/parasitics/$kit_corner.spef]
  }
}

# Parasitics are kept by name, one set for each corner
foreach corner $corners {
  sta::with_output_to_variable annotation "report_parasitic_annotation -name $corner"
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    puts "flat_timing: annotation report not understood"
    exit 1
  }
  # A driver whose net reaches no load (the tree builder's dummy loads, an
  # unread input) has nothing to annotate and is not counted.
  set missing 0
  if {$unannotated || $partial} {
    sta::with_output_to_variable detail "report_parasitic_annotation -name $corner -report_unannotated"
    foreach line [split $detail "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$nets eq ""} { set nets [get_nets -quiet $name] }
      set loads 0
      foreach net $nets {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads} {
        incr missing
        if {$missing <= 20} { puts "flat_timing: no parasitics on $name" }
      }
    }
  }
  puts "flat_timing: $mode $corner: $missing loaded drivers without parasitics ($unannotated unannotated, $partial partial)"
  if {$missing} { exit 1 }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's SDC of the mode, read with the tree built. The slice SRAMs carry
# the same derates as in the slice's own constraints, since only the top's
# SDC is read here.
set ::clock_tree_built 1
read_sdc [need constraints/irqd.$mode.sdc]
set slice_rams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $slice_rams
set_timing_derate -late  1.10 -cell_delay $slice_rams
set_timing_derate -early 1.10 -cell_check $slice_rams
set_timing_derate -late  1.10 -cell_check $slice_rams
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
foreach corner $corners {
  puts [format "row %s %s %.1f %.1f %.1f %.1f" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
set report [file join [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat_timing"}] $mode]
file mkdir $report
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report/hold_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
    -digits 1 > $report/setup_${corner}_paths.rpt
}
