# ============================================================================
# write_sdc.tcl : one mode's constraints resolved on a final netlist
# ============================================================================
# The project's SDC finds the register nearest the mean clock arrival with a
# helper of the sign-off tool. Written out, the file names that register and
# needs the helper no more.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

# The bist SDC sources the func SDC by its path in the repository.
cd $::env(IRQD_ROOT)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc -no_timestamp $::env(HANDOFF_OUT)
