# ============================================================================
# check_sram_paths.tcl : SRAM paths with their collars against zero slack
# ============================================================================
# Run through ORFS's run target with REPORT_ODB, REPORT_SDC (the functional
# constraints, since the collar paths must meet timing with no exception) and,
# for a routed database, REPORT_SPEF. Fails on a negative or unconstrained
# path.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(IRQD_LIB)/report_sram_paths.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CTS names its buffers clkbuf_*, so their presence tells a built tree.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(REPORT_SDC)
if {[env_var_exists_and_non_empty REPORT_SPEF]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}

set report_dir $::env(IRQD_REPORT_DIR)
file mkdir $report_dir
set file_name $report_dir/sram_paths.rpt
report_sram_paths slow fast $file_name

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set misses 0
set rows 0
set handle [open $file_name r]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 5 || [lindex $line 2] ni {input output}} {
    continue
  }
  incr rows
  lassign $line name master side setup hold
  foreach {check slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || $slack < 0} {
      puts "check_sram_paths: MISS $name $side $check $slack"
      incr misses
    }
  }
}
close $handle

puts "check_sram_paths: $rows paths read, $misses misses, report in $file_name"
if {$rows == 0 || $misses} {
  utl::error FLW 950 "check_sram_paths: $misses misses in $rows SRAM paths"
}
