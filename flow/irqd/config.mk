# ============================================================================
# config.mk : ORFS settings of the top level irqd
# ============================================================================

export IRQD_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export DESIGN_NAME      = irqd
export DESIGN_NICKNAME  = irqd
export IRQD_BLOCK       = $(IRQD_ROOT)/flow/irqd
export IRQD_REPORT_DIR ?= $(IRQD_ROOT)/build/irqd

include $(IRQD_ROOT)/flow/lib/common.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The slices are hardened and enter as black boxes from their Liberty, so
# their RTL stays out of this synthesis.
export VERILOG_FILES := $(filter-out $(IRQD_ROOT)/rtl/slice/% $(IRQD_ROOT)/rtl/irqd_slice_pkg.sv $(IRQD_ROOT)/models/%,$(VERILOG_FILES))
export SDC_FILE       = $(IRQD_BLOCK)/flow.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
SLICE_VIEWS ?= $(IRQD_ROOT)/build/irqd_slice/views
KIT_RAMS     = fakeram7_2048x39 fakeram7_256x32

export ADDITIONAL_LEFS = $(foreach ram,$(KIT_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) \
                         $(SLICE_VIEWS)/irqd_slice.lef
export ADDITIONAL_LIBS = $(foreach ram,$(KIT_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) \
                         $(SLICE_VIEWS)/irqd_slice_slow.lib

# The slice has a view for each corner; the kit SRAMs have a typical one only.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach ram,$(KIT_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) \
                        $(SLICE_VIEWS)/irqd_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach ram,$(KIT_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) \
                        $(SLICE_VIEWS)/irqd_slice_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from the slice row: 0.54 um margin, 20 um test strip, four slices
# of 186.192 um with 10.368 um channels, and a height of width / 2.2. The
# slices stand on eight rows that hold the cluster ports' buffers. Rows are
# 0.27 um and sites 0.054 um; setup.tcl checks the fit.
export DIE_AREA           = 0 0 797.148 362.340
export CORE_AREA          = 0.540 0.540 796.608 361.800
export FOOTPRINT_TCL      = $(IRQD_BLOCK)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(IRQD_BLOCK)/post_floorplan.tcl
export PDN_TCL            = $(IRQD_BLOCK)/pdn.tcl
export POST_PDN_TCL       = $(IRQD_BLOCK)/bumps.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54

# Scan flops by the shared swap; synchronizer first stages stay plain
export SCAN_ENABLE_PORT = test_scan_enable
export SCAN_SKIP        = *stage1*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL         = $(IRQD_BLOCK)/place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(IRQD_BLOCK)/post_place.tcl

# The only overflow that the placer's routing estimate finds lies in the
# GCells at the slices' pin edges, which no move of cells clears, so the
# routability mode only costs time.
export GPL_ROUTABILITY_DRIVEN = 0
