# ============================================================================
# synth.tcl : Yosys synthesis of one level
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -flatten -top $::env(DESIGN_NAME) -run :fine
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine:

chformal -remove
delete t:\$print
opt -purge

# Flops keep the names of their RTL registers, which the equivalence proofs
# and the scan chain reports rely on.
splitnets
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Map flops from the primary Vt alone. DFFHQx4 is on the dont-use list, so every
# flop is a DFFHQN, which has a scan twin.
set seq_lib [lsearch -inline -glob $::env(LIB_FILES) "*SEQ_[lindex $::env(VT_LIST) 0]_*"]
dfflibmap -liberty $seq_lib {*}$lib_dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
