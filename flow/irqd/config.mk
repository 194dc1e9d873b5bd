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
export ADDITIONAL_GDS  = $(wildcard $(SLICE_VIEWS)/irqd_slice.gds)

# The kit SRAMs have no layout. Views from a placed slice have none either,
# and the merge then leaves the slice empty.
export GDS_ALLOW_EMPTY = fakeram.*$(if $(ADDITIONAL_GDS),,|irqd_slice)

# The slice has a view for each corner; the kit SRAMs have a typical one only.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach ram,$(KIT_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) \
                        $(SLICE_VIEWS)/irqd_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach ram,$(KIT_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) \
                        $(SLICE_VIEWS)/irqd_slice_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from the slice LEF: a 20 um test strip, four slices with channels
# of about 10 um, 0.54 um from die to core, and a height of width / 2.2 in
# whole rows. setup.tcl checks the fit.
export DIE_AREA          := $(shell python3 $(IRQD_BLOCK)/outline.py $(SLICE_VIEWS)/irqd_slice.lef die)
export CORE_AREA         := $(shell python3 $(IRQD_BLOCK)/outline.py $(SLICE_VIEWS)/irqd_slice.lef core)
export FOOTPRINT_TCL      = $(IRQD_BLOCK)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(IRQD_BLOCK)/post_floorplan.tcl
export PDN_TCL            = $(IRQD_BLOCK)/pdn.tcl
export POST_PDN_TCL       = $(IRQD_BLOCK)/bumps.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54

# Scan flops by the shared swap. Synchronizer first stages and the slice
# chains' own registers stay plain. Synthesis names the last of those after
# the port that it drives.
export SCAN_ENABLE_PORT = test_scan_enable
export SCAN_SKIP        = *stage1* slice_scan_* test_scan_out*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IRQD_BLOCK)/scan_path.tcl
export POST_GLOBAL_PLACE_TCL         = $(IRQD_BLOCK)/place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(IRQD_BLOCK)/post_place.tcl

# The only overflow that the placer's routing estimate finds lies in the
# GCells at the slices' pin edges, which no move of cells clears, so the
# routability mode only costs time.
export GPL_ROUTABILITY_DRIVEN = 0

# ----------------------------------------------------------------------------
# CTS
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(IRQD_BLOCK)/clock.tcl
export POST_CTS_TCL           = $(IRQD_BLOCK)/post_cts.tcl
export IRQD_FLOW_SDC          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export IRQD_SLICE_LATENCY     = $(SLICE_VIEWS)/irqd_slice_latency.txt
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R

# T5 met hold at global route by 10 ps and missed it by 60 ps once routed,
# most of it from the clock estimate that clock.tcl now corrects. The rest
# is kept as margin from the tree on.
export HOLD_SLACK_MARGIN      = 25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M8 and M9 carry the bump mesh alone.
export MIN_ROUTING_LAYER            = M2
export MAX_ROUTING_LAYER            = M7
export POST_GLOBAL_ROUTE_TCL        = $(IRQD_BLOCK)/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(foreach ram,$(KIT_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) \
                               $(SLICE_VIEWS)/irqd_slice_typical.lib
export POST_FINAL_REPORT_TCL = $(IRQD_BLOCK)/report_final.tcl

# Static drop is judged at sign-off from the bump sites. The stock report
# would feed the grid over all its top straps, and it stops on M8 and M9,
# which the platform gives no resistance (PSM-0021).
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5
# Hold at each slice pin, with the views, at least the difference that flat
# timing read on T8 (flat run F5: 9.9 ps into a slice, 14.4 ps out of one)
export PIN_HOLD_MARGIN  = 15
# Register window (window.tcl): what flat timing adds to the slices' register
# arrival over the edge at their pin plus the views' insertion delay, in ps
# per corner. Flat run F7 on T10 read the top's registers less the slices'
# at -16.9 (slow), -22.4 (typical) and -26.3 ps (fast); the views on the
# same database read +7.7, -6.3 and -14.7 ps. Most of it is the SDC's 5%
# late derate on the slice's own tree (279.9, 206.4 and 162.6 ps).
export WINDOW_SLICE_EXTRA = slow 24.6 typical 16.1 fast 11.6
