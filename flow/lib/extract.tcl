# ============================================================================
# extract.tcl : parasitics of a routed database
# ============================================================================
# Run in a session of its own, because extract_parasitics drops the router's
# patches from the database in memory, which must then not be written.

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
