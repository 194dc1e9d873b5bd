# ============================================================================
# views.sdc : constraints for the slice's timing views
# ============================================================================
# write_timing_model counts an input's driving cell into every arc (about
# 25 ps on ASAP7), so the flow constraints are read here with
# set_driving_cell turned into a no-op. Scan stays free, so that the views
# keep the shift arcs that the top times in its shift mode.

rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source $::env(IRQD_BLOCK)/flow.sdc

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
