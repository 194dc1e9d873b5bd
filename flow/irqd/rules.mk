# ============================================================================
# rules.mk : flow targets of the top level irqd
# ============================================================================

.PHONY: top-synth top-floorplan top-gpl top-place top-picture top-early

FLOW_HOME   ?= /opt/orfs/flow
TOP_BUILD    = $(abspath $(BUILD))/irqd
TOP_WORK     = $(TOP_BUILD)/orfs
TOP_RESULTS  = $(TOP_WORK)/results/asap7/irqd/base
TOP_CONFIG   = $(abspath flow/irqd/config.mk)
TOP_STAGE    = flow/lib/stage.sh

# Slice views, from the slice's placed database unless given on the command line
SLICE_VIEWS ?= $(abspath $(BUILD))/irqd_slice/views
TOP_VIEWS    = $(abspath $(SLICE_VIEWS))

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 goes because it has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(TOP_VIEWS) \
  IRQD_REPORT_DIR=$(TOP_BUILD) DONT_USE_CELLS='$(TOP_DONT_USE)'

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------
TOP_SETTINGS = flow/lib/common.mk flow/irqd/config.mk
TOP_SDC      = flow/irqd/flow.sdc constraints/irqd.func.sdc
TOP_RTL      = designs/irqd.json \
               $(filter-out rtl/slice/% rtl/irqd_slice_pkg.sv models/%, \
                 $(shell python3 -c "import json; print(' '.join(json.load(open('designs/irqd.json'))['files']))"))
TOP_SYNTH_IN = $(TOP_SETTINGS) $(TOP_SDC) $(TOP_RTL) flow/lib/synth.tcl \
               $(TOP_VIEWS)/irqd_slice_slow.lib
TOP_FLOOR_IN = $(TOP_SETTINGS) $(TOP_BUILD)/1_synth.odb flow/lib/scan_swap.tcl flow/irqd/post_floorplan.tcl \
               flow/irqd/setup.tcl flow/irqd/floorplan.tcl flow/irqd/pins.tcl flow/irqd/pdn.tcl flow/irqd/bumps.tcl \
               $(TOP_VIEWS)/irqd_slice.lef
TOP_GPL_IN   = $(TOP_SETTINGS) $(TOP_BUILD)/2_floorplan.odb flow/irqd/scan_stitch.tcl \
               flow/irqd/place.tcl flow/lib/global_connect.tcl flow/lib/check_gpl.tcl \
               $(TOP_VIEWS)/irqd_slice_fast.lib
TOP_PLACE_IN = $(TOP_SETTINGS) $(TOP_BUILD)/3_3_place_gp.odb flow/lib/global_connect.tcl \
               flow/irqd/post_place.tcl flow/lib/report_sram_paths.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
top-synth:
	@mkdir -p $(TOP_BUILD)
	@$(TOP_STAGE) $(TOP_BUILD)/synth.stamp $(TOP_BUILD)/1_synth.odb $(TOP_SYNTH_IN) -- \
	  bash -c "$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	           cp $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/"

top-floorplan: top-synth
	@$(TOP_STAGE) $(TOP_BUILD)/floorplan.stamp $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOOR_IN) -- \
	  bash -c "$(TOP_ORFS) do-floorplan && cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/"

top-gpl: top-floorplan
	@$(TOP_STAGE) $(TOP_BUILD)/gpl.stamp $(TOP_BUILD)/3_3_place_gp.odb $(TOP_GPL_IN) -- \
	  bash -c "$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	           $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/lib/check_gpl.tcl) RUN_LOG_NAME_STEM=3_3_check \
	             CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb && \
	           cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_BUILD)/"

top-place: top-gpl
	@$(TOP_STAGE) $(TOP_BUILD)/place.stamp $(TOP_BUILD)/3_place.odb $(TOP_PLACE_IN) -- \
	  bash -c "$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	             do-3_6_place_repair_timing && \
	           cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/3_place.odb"

top-picture: top-place
	openroad -python -exit flow/irqd/picture.py $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/top_placed.png

# ----------------------------------------------------------------------------
# Constraints and taps of the placed top, as CI runs them
# ----------------------------------------------------------------------------
top-early: top-gpl
	signoff run signoff/irqd.toml --early $(TOP_BUILD)/3_3_place_gp.odb -D slice_views=$(TOP_VIEWS)

# ----------------------------------------------------------------------------
# Early check on the synthesized netlist, for CI
# ----------------------------------------------------------------------------
.PHONY: top-early-synth

top-early-synth: top-synth
	signoff run signoff/irqd.toml --early $(TOP_BUILD)/1_2_yosys.v -D slice_views=$(TOP_VIEWS) \
	  --out $(abspath $(BUILD))/signoff/irqd.early
