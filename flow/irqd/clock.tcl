# ============================================================================
# clock.tcl : clock tree settings of the top level
# ============================================================================

# The tree runs on M5. On T5 the placement estimate with M5's capacitance
# put the registers 105 ps (slow) and 55 ps (fast) later than extraction did
# on the same routed tree, and 0.10 fF/um matched both corners, so the tree
# is built and balanced with that value.
set_wire_rc -clock -resistance 0.0193 -capacitance 0.100

# The slices' clock pins come off the net, so that the tree builder builds
# the register tree alone. The stage after it drives them from a trunk of its
# own, symmetric about the middle of the slice row.
set ::detached_slice_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "irqd_slice"} continue
  set iterm [$inst findITerm main_clk]
  lappend ::detached_slice_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 941 "clock: [llength $::detached_slice_clocks] slice clock pins detached."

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
