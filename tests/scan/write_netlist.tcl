# ============================================================================
# write_netlist.tcl : logical netlist of a routed database
# ============================================================================

read_db $::env(NETLIST_ODB)

# Fill, tap and decap cells are left out, as in the flow's own 6_final.v.
# The routed top holds millions of them, which no simulator needs.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
