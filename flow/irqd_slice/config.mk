# ============================================================================
# config.mk : ORFS settings of the redistributor slice
# ============================================================================

export DESIGN_NAME     = irqd_slice
export DESIGN_NICKNAME = irqd_slice
export IRQD_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export IRQD_BLOCK      = $(IRQD_ROOT)/flow/irqd_slice
export IRQD_REPORT_DIR ?= $(IRQD_ROOT)/build/irqd_slice

include $(IRQD_ROOT)/flow/lib/common.mk

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
SRAMS                 = fakeram_256x128 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
export SDC_FILE               = $(IRQD_BLOCK)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Derived from the measured cell area in doc/budgets.rst, section 2.
export IRQD_CORE_WIDTH  = 168.48
export IRQD_CORE_HEIGHT = 88.02
export IRQD_CORE_MARGIN = 1.08
export IRQD_LOOP_WIDTH  = 35.0

export CORE_AREA := $(shell python3 -c "m=$(IRQD_CORE_MARGIN); print(m, m, m + $(IRQD_CORE_WIDTH), m + $(IRQD_CORE_HEIGHT))")
export DIE_AREA  := $(shell python3 -c "m=$(IRQD_CORE_MARGIN); print(0, 0, 2 * m + $(IRQD_CORE_WIDTH), 2 * m + $(IRQD_CORE_HEIGHT))")

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL = $(IRQD_BLOCK)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0

# ORFS runs its macro placer after floorplan.tcl. It leaves fixed macros be,
# but first stops on any macro that does not fit the core with this halo, and
# u_pending stands over the full height.
export MACRO_PLACE_HALO    = 0 0

# The pins stand at their published places. pin_sides.tcl alone, for
# IO_CONSTRAINTS, lets the pin placer choose them afresh.
export IO_CONSTRAINTS     ?= $(IRQD_BLOCK)/pin_places.tcl
export PDN_TCL             = $(IRQD_BLOCK)/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.60

# Slew is repaired with a margin before routing, because the routed wires
# broke the limit on nets that met it at global route.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# ----------------------------------------------------------------------------
# CTS
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(IRQD_BLOCK)/clock.tcl
export POST_CTS_TCL           = $(IRQD_LIB)/post_cts.tcl
export IRQD_FLOW_SDC          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL         = $(IRQD_BLOCK)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL        = $(IRQD_LIB)/report_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 5

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export POST_FINAL_REPORT_TCL = $(IRQD_LIB)/report_final.tcl
