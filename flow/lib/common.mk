# ============================================================================
# common.mk : ORFS settings shared by every level
# ============================================================================
# A level's config.mk sets IRQD_ROOT and DESIGN_NAME, then includes this file.

# ----------------------------------------------------------------------------
# Machine
# ----------------------------------------------------------------------------
export PLATFORM     = asap7
export NUM_CORES    = 4
export TMPDIR       = /tmp
export IRQD_LIB     = $(IRQD_ROOT)/flow/lib

# RVT is named first, so flops, clock buffers, taps and fill are RVT. LVT and
# SLVT are there for repair, and scripts/vt_share.py holds SLVT to 35%.
export ASAP7_USE_VT = RVT LVT SLVT

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
DESIGN_JSON         ?= $(IRQD_ROOT)/designs/$(DESIGN_NAME).json
export VERILOG_FILES := $(addprefix $(IRQD_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER              = WC
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_SCRIPT        = $(IRQD_LIB)/synth.tcl
export SYNTH_HIERARCHICAL  = 0
export ABC_AREA            = 0

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL = $(IRQD_LIB)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL     = $(IRQD_LIB)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL             = $(IRQD_LIB)/global_connect.tcl
export POST_DETAIL_PLACE_TCL             = $(IRQD_LIB)/global_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(IRQD_LIB)/post_place.tcl
export SKIP_REPORT_METRICS               = 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100
