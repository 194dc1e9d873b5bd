# ============================================================================
# write_views.tcl : timing view and abstract of a routed level
# ============================================================================
# Run through ORFS's run target with CORNERS naming one corner, VIEW_ODB,
# VIEW_SPEF, VIEW_SDC and VIEW_DIR. With several corners loaded the fast view
# took the slow clock-to-output, so every corner has a session of its own.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Insertion delay for the level above
# ----------------------------------------------------------------------------
# The mean arrival at the registers is what the port budgets count from, and
# what the top balances its own registers against.
set latency [open $::env(VIEW_DIR)/${design}_latency.txt a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $latency [format "%-12s %-9s %8.1f" $name $corner [mean_clock_arrival $name]]
}
close $latency

# ----------------------------------------------------------------------------
# Liberty and LEF
# ----------------------------------------------------------------------------
# The model takes the internal tree's latency into its arcs, and none from
# outside the level.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib

if {![file exists $::env(VIEW_DIR)/$design.lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
