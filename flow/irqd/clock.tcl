# ============================================================================
# clock.tcl : clock tree settings of the top level
# ============================================================================

# The tree runs on M5, whose resistance is well under the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

# The slices' clock pins stay on the net. The tree builder gives them a
# branch of their own and starts it early by the insertion delay in their
# Liberty, so that their registers see the edge with the top's.

# SRAM clocks off the net until the register tree stands. The kit's LEF
# gives their clk pins USE SIGNAL, so they are found by name.
source $::env(IRQD_LIB)/macro_clocks.tcl
set ::detached_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk"} continue
    lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "clock: [llength $::detached_macro_clocks] SRAM clock pins detached."
