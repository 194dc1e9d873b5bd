# ============================================================================
# check_sram_paths.tcl : top SRAM paths against zero slack
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(IRQD_LIB)/report_sram_paths.tcl

# ----------------------------------------------------------------------------
# Routed top and its extraction
# ----------------------------------------------------------------------------
foreach name {REPORT_ODB REPORT_SDC REPORT_SPEF_slow REPORT_SPEF_fast} {
  if {![env_var_exists_and_non_empty $name] || ![file readable $::env($name)]} {
    utl::error FLW 970 "check_sram_paths: $name is not set or not readable"
  }
}
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORT_SPEF_$corner)
}

# ----------------------------------------------------------------------------
# Slack by collar and pin group
# ----------------------------------------------------------------------------
# Inputs are timed to the macro pins and outputs through them, so each path
# includes the collar's multiplexers on its way.
set groups {addr_in input -to we_in input -to ce_in input -to wd_in input -to rd_out output -through}

set file_name $::env(IRQD_REPORT_DIR)/sram_paths.rpt
file mkdir $::env(IRQD_REPORT_DIR)
set out [open $file_name w]
puts $out "SRAM path slack (ps) with the collars, [file tail $::env(REPORT_SDC)]"
puts $out ""
puts $out [format "%-22s %-18s %-8s %-7s %11s %11s %11s %11s" Collar Macro Pins Side \
  "Setup slow" "Hold slow" "Setup fast" "Hold fast"]

set rows 0
set misses 0
foreach collar $::env(TOP_SRAMS) {
  set macro [get_cells -quiet $collar.u_macro]
  if {[llength $macro] != 1} {
    utl::error FLW 971 "check_sram_paths: no SRAM $collar.u_macro"
  }
  set master [get_property $macro ref_name]
  foreach {group side option} $groups {
    set pins [get_pins -quiet $collar.u_macro/$group*]
    if {![llength $pins]} {
      utl::error FLW 972 "check_sram_paths: $master has no pins $group"
    }
    set slacks {}
    foreach {corner delay} {slow max slow min fast max fast min} {
      lappend slacks [sram_path_slack $corner $delay $option $pins]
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
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_sram_paths: $rows pin groups, $misses misses, report in $file_name"
if {$rows == 0 || $misses} {
  utl::error FLW 973 "check_sram_paths: $misses misses in $rows SRAM pin groups"
}
