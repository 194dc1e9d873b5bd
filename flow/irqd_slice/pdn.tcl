# ============================================================================
# pdn.tcl : power grid of the redistributor slice
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
# ----------------------------------------------------------------------------
# Straps run over the macros too, which have no metal above M4, and the M6
# straps become the slice's supply pins for the top to join. The rails are
# doubled on M2 and reach M5 from there. With M1 rails alone, the M1 to M5 via
# stacks broke V1.S.3 against the router's vias, and the clock leaf buffers
# dropped 0.59% against the 0.5% limit.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs: their M4 supply bars meet the M5 straps above them
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
