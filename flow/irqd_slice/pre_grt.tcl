# ============================================================================
# pre_grt.tcl : legalizer reach for buffers placed over macros
# ============================================================================
# Repair after global route puts a buffer on a long net where its Steiner tree
# runs, which may be over u_mirror or u_summary. The nearest row may then lie
# over 600 sites or 100 rows away, beyond the legalizer's default reach, and
# the stage stops on DPL-0036. The legalizer calls of the stage therefore
# reach 3,000 sites and 300 rows, which spans the macro block from either
# side.

rename detailed_placement detailed_placement_near

proc detailed_placement {args} {
  if {[lsearch -exact $args -max_displacement] < 0} {
    lappend args -max_displacement {3000 300}
  }
  detailed_placement_near {*}$args
}
