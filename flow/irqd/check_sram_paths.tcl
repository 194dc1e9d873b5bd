# ============================================================================
# check_sram_paths.tcl : top SRAM paths against zero slack
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(IRQD_LIB)/report_sram_paths.tcl

# ----------------------------------------------------------------------------
# Top and its extraction
# ----------------------------------------------------------------------------
# Without extraction (both SPEF names empty) the database is timed as it
# stands, before layout: ideal clocks, and wires estimated once it is placed.
set extracted [expr {[env_var_exists_and_non_empty REPORT_SPEF_slow] || [env_var_exists_and_non_empty REPORT_SPEF_fast]}]
set inputs {REPORT_ODB REPORT_SDC}
if {$extracted} { lappend inputs REPORT_SPEF_slow REPORT_SPEF_fast }
foreach name $inputs {
  if {![env_var_exists_and_non_empty $name] || ![file readable $::env($name)]} {
    utl::error FLW 970 "check_sram_paths: $name is not set or not readable"
  }
}
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The timer cannot be asked for a derate, so the check derates that the SDC
# puts on cells are recorded as it is read.
set ::check_derates {}
rename ::set_timing_derate ::sdc_set_timing_derate
proc ::set_timing_derate {args} {
  set flags [lsearch -all -inline -glob $args -*]
  lassign [lsearch -all -inline -not -glob $args -*] factor objects
  if {"-cell_check" in $flags} {
    set names *
    if {[llength $objects]} { set names [lmap cell $objects {get_name $cell}] }
    foreach side {early late} {
      if {"-$side" ni $flags} continue
      foreach name $names { dict set ::check_derates $name $side $factor }
    }
  }
  ::sdc_set_timing_derate {*}$args
}

set ::clock_tree_built $extracted
read_sdc $::env(REPORT_SDC)
rename ::set_timing_derate {}
rename ::sdc_set_timing_derate ::set_timing_derate

if {$extracted} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF_$corner)
  }
  set stage "extracted"
} else {
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} { set placed 1; break }
  }
  if {$placed} { estimate_parasitics -placement }
  set stage [expr {$placed ? "before layout, ideal clocks, placement wires" : "before layout, ideal clocks, no wires"}]
}

# ----------------------------------------------------------------------------
# Check derates of the macros
# ----------------------------------------------------------------------------
# A macro with a typical view only takes 10% on its setup and hold checks
set check_derate 1.10

set file_name $::env(IRQD_REPORT_DIR)/sram_paths.rpt
file mkdir $::env(IRQD_REPORT_DIR)
set out [open $file_name w]
puts $out "SRAM path slack (ps) with the collars, [file tail $::env(REPORT_SDC)], $stage"
puts $out ""
puts $out [format "%-18s %11s %11s" Macro "Check early" "Check late"]

set misses 0
set masters [lsort -unique [lmap collar $::env(TOP_SRAMS) {get_property [get_cells -quiet $collar.u_macro] ref_name}]]
foreach master $masters {
  set factors {}
  foreach side {early late} {
    set factor 1.0
    foreach name [list * $master] {
      if {[dict exists $::check_derates $name $side]} { set factor [dict get $::check_derates $name $side] }
    }
    lappend factors $factor
    if {$factor < $check_derate} {
      puts "check_sram_paths: MISS $master check derate $side $factor, under $check_derate"
      incr misses
    }
  }
  puts $out [format "%-18s %11.2f %11.2f" $master {*}$factors]
}
puts $out ""

# ----------------------------------------------------------------------------
# Slack by collar and pin group
# ----------------------------------------------------------------------------
# Inputs are timed to the macro pins and outputs through them, so each path
# includes the collar's multiplexers on its way. The select group holds the
# paths from the collars' mode registers to every macro input; synthesis may
# merge those registers, so each collar takes all that remain.
set groups {addr_in input -to we_in input -to ce_in input -to wd_in input -to rd_out output -through
            select select -to}

set selects [get_cells -quiet *.mode_q*]
if {![llength $selects]} {
  utl::error FLW 974 "check_sram_paths: no collar mode register"
}

puts $out [format "%-22s %-18s %-8s %-7s %11s %11s %11s %11s" Collar Macro Pins Side \
  "Setup slow" "Hold slow" "Setup fast" "Hold fast"]

set rows 0
foreach collar $::env(TOP_SRAMS) {
  set macro [get_cells -quiet $collar.u_macro]
  if {[llength $macro] != 1} {
    utl::error FLW 971 "check_sram_paths: no SRAM $collar.u_macro"
  }
  set master [get_property $macro ref_name]
  foreach {group side option} $groups {
    if {$group eq "select"} {
      set pins [get_pins -quiet "$collar.u_macro/addr_in* $collar.u_macro/we_in* $collar.u_macro/ce_in* \
                                 $collar.u_macro/wd_in*"]
      set from [list -from $selects]
    } else {
      set pins [get_pins -quiet $collar.u_macro/$group*]
      set from {}
    }
    if {![llength $pins]} {
      utl::error FLW 972 "check_sram_paths: $master has no pins $group"
    }
    set slacks {}
    foreach {corner delay} {slow max slow min fast max fast min} {
      lappend slacks [sram_path_slack $corner $delay {*}$from $option $pins]
    }
    puts $out [format "%-22s %-18s %-8s %-7s %11s %11s %11s %11s" $collar $master $group $side {*}$slacks]
    incr rows
    foreach check {"setup slow" "hold slow" "setup fast" "hold fast"} slack $slacks {
      if {![string is double -strict $slack] || $slack < 0} {
        puts "check_sram_paths: MISS $collar $group $check $slack"
        incr misses
      }
    }
  }
}
close $out

# ----------------------------------------------------------------------------
# Worst paths in full
# ----------------------------------------------------------------------------
foreach collar $::env(TOP_SRAMS) {
  foreach {side option pattern} [list input -to "$collar.u_macro/addr_in* $collar.u_macro/we_in* \
                                        $collar.u_macro/ce_in* $collar.u_macro/wd_in*" \
                                      output -through "$collar.u_macro/rd_out*"] {
    foreach {corner delay} {slow max fast min} {
      set out [open $file_name a]
      puts $out "\n==== $collar $side, $delay at $corner"
      close $out
      report_checks $option [get_pins $pattern] -scenes $corner -path_delay $delay -format full_clock_expanded \
        -fields {cap slew fanout} -digits 1 >> $file_name
    }
  }
  foreach {corner delay} {slow max fast min} {
    set out [open $file_name a]
    puts $out "\n==== $collar select, $delay at $corner"
    close $out
    report_checks -from $selects -to [get_pins "$collar.u_macro/addr_in* $collar.u_macro/we_in* \
      $collar.u_macro/ce_in* $collar.u_macro/wd_in*"] -scenes $corner -path_delay $delay \
      -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $file_name
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_sram_paths: $rows pin groups, $misses misses, report in $file_name"
if {$rows == 0 || $misses} {
  utl::error FLW 973 "check_sram_paths: $misses misses in $rows SRAM pin groups and [llength $masters] check derates"
}
