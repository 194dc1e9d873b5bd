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
export IRQD_CORE_WIDTH  = 198.234
export IRQD_CORE_HEIGHT = 88.02
export IRQD_CORE_MARGIN = 1.08
export IRQD_LOOP_WIDTH  = 48.0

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

export IO_CONSTRAINTS      = $(IRQD_BLOCK)/pins.tcl
export PDN_TCL             = $(IRQD_BLOCK)/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(IRQD_BLOCK)/clock.tcl
export POST_CTS_TCL           = $(IRQD_LIB)/post_cts.tcl
export IRQD_FLOW_SDC          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
