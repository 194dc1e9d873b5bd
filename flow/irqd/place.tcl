# ============================================================================
# place.tcl : after global placement of the top level
# ============================================================================
# Chains are stitched once the flops have their places; the pins were placed
# with the floorplan, so ORFS skips the placement that runs before pins.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slice scan path registers
# ----------------------------------------------------------------------------
# Held in place through global placement by scan_path.tcl, and now left to
# the legalizer
foreach inst [$block getInsts] {
  if {[regexp {^(slice_scan_\w+|test_scan_out)\\?\[} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join $::env(IRQD_BLOCK) scan_stitch.tcl]
source $::env(IRQD_LIB)/global_connect.tcl
