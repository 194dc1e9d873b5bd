# ============================================================================
# pdn.tcl : power grid of irqd
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 as in the kit's block grid, sparse M7, and an M8/M9 mesh
# for the bumps. VDD and VSS straps alternate at half the pitch.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays above M6 break the deck's cut spacing, so the
# cut pitch is set by hand on these three.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.1 0.1}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Their supply pins are M4 bars, crossed by the core grid's M5 straps.
define_pdn_grid -name rams -macro -cells {fakeram7_2048x39 fakeram7_256x32} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid rams -layers {M4 M5}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# A slice routes up to M6 and has its supply pins on M6. The core grid's M7
# straps run over it and are joined to those pins. The halo keeps the M5
# straps' ends off the slice's M5 pins, which the router could not reach
# beside a strap foot in T4.
# Above and below the slice the halo is one and a half rows. At two rows the
# cut falls on the centre line of the VSS rail beside the slice, and that
# rail then gets no via stack from M5 over the whole width of the slice.
define_pdn_grid -name slices -macro -cells irqd_slice -voltage_domains CORE -halo {0.54 0.405 0.54 0.405}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
