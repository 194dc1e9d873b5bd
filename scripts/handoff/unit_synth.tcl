# ============================================================================
# unit_synth.tcl : hierarchical Yosys synthesis for cell counts per unit
# ============================================================================
# The level's own synthesis with the hierarchy kept, so that cells can be
# counted per unit. Its totals run above the flat netlist's, because no logic
# is shared or removed across module boundaries.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $::env(DESIGN_NAME) -run :fine
synth -top $::env(DESIGN_NAME) -run fine:

chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------------
set seq_lib [lsearch -inline -glob $::env(LIB_FILES) "*SEQ_[lindex $::env(VT_LIST) 0]_*"]
dfflibmap -liberty $seq_lib {*}$lib_dont_use_args
opt

setundef -zero
log_cmd abc {*}$abc_args
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/unit_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
write_json $::env(RESULTS_DIR)/unit_netlist.json
