# ============================================================================
# post_floorplan.tcl : scan flops of the top level
# ============================================================================

source $::env(IRQD_LIB)/scan_swap.tcl

# Deleting a flop also drops it from every SDC exception that names it, which
# leaves those exceptions empty. The constraints are read again so that they
# name the scan flops, which keep the old names.
sta::clear_sta
read_sdc $::env(IRQD_BLOCK)/flow.sdc

