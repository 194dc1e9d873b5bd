# ============================================================================
# place.tcl : after global placement of the top level
# ============================================================================
# Chains are stitched once the flops have their places; the pins were placed
# with the floorplan, so ORFS skips the placement that runs before pins.

source [file join $::env(IRQD_BLOCK) scan_stitch.tcl]
source $::env(IRQD_LIB)/global_connect.tcl
