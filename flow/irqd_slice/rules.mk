# ============================================================================
# rules.mk : flow targets of the redistributor slice
# ============================================================================

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-check slice-image slice-early

FLOW_HOME     ?= /opt/orfs/flow
SLICE_BUILD    = $(abspath $(BUILD))/irqd_slice
SLICE_WORK     = $(SLICE_BUILD)/orfs
SLICE_RESULTS  = $(SLICE_WORK)/results/asap7/irqd_slice/base
SLICE_CONFIG   = $(abspath flow/irqd_slice/config.mk)
SLICE_STAGE    = flow/lib/stage.sh
SLICE_JSON    ?= designs/irqd_slice.json

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 goes because it has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
  IRQD_REPORT_DIR=$(SLICE_BUILD) DESIGN_JSON=$(abspath $(SLICE_JSON)) DONT_USE_CELLS='$(SLICE_DONT_USE)'

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------
COMMON_MK       = flow/lib/common.mk
SLICE_MK        = flow/irqd_slice/config.mk
SLICE_SETTINGS  = $(COMMON_MK)@Machine $(SLICE_MK)@Macros $(SLICE_MK)@Constraints
SLICE_SDC       = flow/irqd_slice/flow.sdc constraints/irqd_slice.func.sdc
SLICE_RTL       = $(SLICE_JSON) \
                  $(shell python3 -c "import json; print(' '.join(json.load(open('$(SLICE_JSON)'))['files']))")
SLICE_YOSYS_IN  = $(SLICE_SETTINGS) $(COMMON_MK)@Sources $(COMMON_MK)@Synthesis $(SLICE_RTL) flow/lib/synth.tcl
SLICE_SYNTH_IN  = $(SLICE_SETTINGS) $(SLICE_BUILD)/1_2_yosys.v $(SLICE_SDC)
SLICE_FLOOR_IN  = $(SLICE_SETTINGS) $(COMMON_MK)@Corners $(COMMON_MK)@Floorplan $(COMMON_MK)@Repair \
                  $(SLICE_MK)@Outline $(SLICE_MK)@Floorplan $(SLICE_BUILD)/1_synth.odb flow/lib/scan_swap.tcl \
                  flow/irqd_slice/floorplan.tcl flow/irqd_slice/pins.tcl flow/irqd_slice/pdn.tcl
SLICE_GPL_IN    = $(SLICE_SETTINGS) $(COMMON_MK)@Corners $(COMMON_MK)@Placement $(COMMON_MK)@Repair \
                  $(SLICE_MK)@Placement $(SLICE_BUILD)/2_floorplan.odb flow/lib/scan_stitch.tcl \
                  flow/lib/check_gpl.tcl flow/lib/global_connect.tcl
SLICE_PLACE_IN  = $(SLICE_SETTINGS) $(COMMON_MK)@Corners $(COMMON_MK)@Placement $(COMMON_MK)@Repair \
                  $(SLICE_MK)@Placement $(SLICE_BUILD)/3_3_place_gp.odb flow/lib/report_placed.tcl \
                  flow/lib/report_sram_paths.tcl flow/lib/post_place.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The netlist and its database are two steps, so that a change of the SDC
# alone does not run Yosys again.
slice-synth:
	@mkdir -p $(SLICE_BUILD)
	@$(SLICE_STAGE) $(SLICE_BUILD)/yosys.stamp $(SLICE_BUILD)/1_2_yosys.v $(SLICE_YOSYS_IN) -- \
	  bash -c "$(SLICE_ORFS) do-yosys-canonicalize do-yosys && cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/"
	@$(SLICE_STAGE) $(SLICE_BUILD)/synth.stamp $(SLICE_BUILD)/1_synth.odb $(SLICE_SYNTH_IN) -- \
	  bash -c "cp flow/irqd_slice/flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc && $(SLICE_ORFS) do-1_synth && \
	           cp $(SLICE_RESULTS)/1_synth.odb $(SLICE_BUILD)/"

slice-floorplan: slice-synth
	@$(SLICE_STAGE) $(SLICE_BUILD)/floorplan.stamp $(SLICE_BUILD)/2_floorplan.odb $(SLICE_FLOOR_IN) -- \
	  bash -c "$(SLICE_ORFS) do-floorplan && cp $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_BUILD)/"

slice-gpl: slice-floorplan
	@$(SLICE_STAGE) $(SLICE_BUILD)/gpl.stamp $(SLICE_BUILD)/3_3_place_gp.odb $(SLICE_GPL_IN) -- \
	  bash -c "$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	           $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/lib/check_gpl.tcl) RUN_LOG_NAME_STEM=3_3_check \
	             CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb && \
	           cp $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_BUILD)/"

slice-place: slice-gpl
	@$(SLICE_STAGE) $(SLICE_BUILD)/place.stamp $(SLICE_BUILD)/3_place.odb $(SLICE_PLACE_IN) -- \
	  bash -c "$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	             do-3_6_place_repair_timing && \
	           cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb && \
	           cp $(SLICE_RESULTS)/3_place.odb $(SLICE_BUILD)/3_place.odb"

# ----------------------------------------------------------------------------
# Floorplan targets and Vt share, after global placement by default
# ----------------------------------------------------------------------------
SLICE_CHECK_ODB ?= $(SLICE_BUILD)/3_3_place_gp.odb

slice-check: slice-gpl
	python3 scripts/check_floorplan.py --level slice --odb $(SLICE_CHECK_ODB) \
	  --config flow/irqd_slice/config.mk
	python3 scripts/vt_share.py $(SLICE_CHECK_ODB)

# ----------------------------------------------------------------------------
# Picture of the placed slice
# ----------------------------------------------------------------------------
slice-image: slice-place
	openroad -python -no_init -no_splash -exit flow/lib/placement_boxes.py \
	  $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/slice_placed.boxes
	klayout -b -r flow/lib/save_image.py -rd boxes=$(SLICE_BUILD)/slice_placed.boxes \
	  -rd image=$(SLICE_BUILD)/slice_placed.png

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------
slice-early: slice-gpl
	signoff run signoff/irqd_slice.toml --early $(SLICE_BUILD)/3_3_place_gp.odb
