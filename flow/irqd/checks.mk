# ============================================================================
# checks.mk : timing checks of the routed top level
# ============================================================================

.PHONY: top-sram-paths

# ----------------------------------------------------------------------------
# SRAM paths with their collars
# ----------------------------------------------------------------------------
# The functional SDC is read, since the collar paths must meet timing with no
# exception. Each collar's pin groups and its select are reported, and the
# SRAMs' check derates as the SDC sets them. Each corner takes its own
# extraction, which may be a sign-off run's parasitics/SS.spef and
# parasitics/FF.spef. Before layout, give both SPEF names empty and an earlier
# database: it is then timed with ideal clocks, and with placement wires once
# placed.
TOP_SRAMS          ?= u_config u_msi_table0 u_msi_table1
TOP_SRAM_ODB       ?= $(TOP_BUILD)/6_final.odb
TOP_SRAM_SPEF_SLOW ?= $(TOP_BUILD)/6_final.spef
TOP_SRAM_SPEF_FAST ?= $(TOP_BUILD)/6_final.spef
TOP_SRAM_SDC       ?= constraints/irqd.func.sdc

top-sram-paths:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/irqd/check_sram_paths.tcl) RUN_LOG_NAME_STEM=check_sram_paths \
	  TOP_SRAMS='$(TOP_SRAMS)' REPORT_ODB=$(abspath $(TOP_SRAM_ODB)) REPORT_SDC=$(abspath $(TOP_SRAM_SDC)) \
	  REPORT_SPEF_slow=$(abspath $(TOP_SRAM_SPEF_SLOW)) REPORT_SPEF_fast=$(abspath $(TOP_SRAM_SPEF_FAST))
