# ============================================================================
# clock.tcl : clock tree settings of the redistributor slice
# ============================================================================
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5,
# which has 19, so the tree is built against M5's figures.

set_wire_rc -clock -layer M5

# SRAM clocks off the net until the register tree stands
source $::env(IRQD_LIB)/macro_clocks.tcl
detach_macro_clocks
