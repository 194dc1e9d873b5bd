# ============================================================================
# pre_grt.tcl : legalizer reach for buffers placed over macros
# ============================================================================
# Repair after global route puts a buffer on a long net where its Steiner tree
# runs, which may be over u_mirror or u_summary. The nearest row may then lie
# beyond the legalizer's default reach of 500 sites and 100 rows (27 um each
# way), and the stage stops on DPL-0036. The stage's legalizer calls are given
# a reach of 3,000 um by 300 um (in microns), which no longer bounds them.

rename detailed_placement detailed_placement_near

proc detailed_placement {args} {
  if {[lsearch -exact $args -max_displacement] < 0} {
    lappend args -max_displacement {3000 300}
  }
  detailed_placement_near {*}$args
}
