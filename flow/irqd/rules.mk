# ============================================================================
# rules.mk : flow targets of the top level irqd
# ============================================================================

.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-eco top-hold top-vt top-fill top-final
.PHONY: top-picture top-image top-early top-flat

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
TOP_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(TOP_VIEWS) \
  IRQD_REPORT_DIR=$(TOP_BUILD) DONT_USE_CELLS='$(TOP_DONT_USE)'

# A stage alone, without the stages before it: make top-route TOP_STAGE_ONLY=1
top_after = $(if $(TOP_STAGE_ONLY),,$(1))

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------
COMMON_MK    = flow/lib/common.mk
TOP_MK       = flow/irqd/config.mk
TOP_SETTINGS = $(COMMON_MK)@Machine $(COMMON_MK)@Corners $(COMMON_MK)@Repair $(TOP_MK)@Sources $(TOP_MK)@Macros
TOP_SLICE    = $(TOP_VIEWS)/irqd_slice_slow.lib $(TOP_VIEWS)/irqd_slice_fast.lib
TOP_SDC      = flow/irqd/flow.sdc constraints/irqd.func.sdc
TOP_RTL      = designs/irqd.json \
               $(filter-out rtl/slice/% rtl/irqd_slice_pkg.sv models/%, \
                 $(shell python3 -c "import json; print(' '.join(json.load(open('designs/irqd.json'))['files']))"))
TOP_SYNTH_IN = $(TOP_SETTINGS) $(COMMON_MK)@Sources $(COMMON_MK)@Synthesis $(TOP_SDC) $(TOP_RTL) \
               flow/lib/synth.tcl $(TOP_SLICE)
TOP_FLOOR_IN = $(TOP_SETTINGS) $(COMMON_MK)@Floorplan $(TOP_MK)@Floorplan $(TOP_BUILD)/1_synth.odb \
               $(TOP_VIEWS)/irqd_slice.lef flow/irqd/outline.py flow/lib/scan_swap.tcl flow/irqd/post_floorplan.tcl \
               flow/irqd/setup.tcl flow/irqd/floorplan.tcl flow/irqd/pins.tcl flow/irqd/pdn.tcl flow/irqd/bumps.tcl \
               flow/irqd/power_sources.py flow/irqd_slice/config.mk
TOP_GPL_IN   = $(TOP_SETTINGS) $(COMMON_MK)@Placement $(TOP_MK)@Placement $(TOP_BUILD)/2_floorplan.odb \
               flow/irqd/scan_stitch.tcl flow/irqd/scan_path.tcl flow/irqd/place.tcl flow/irqd/setup.tcl flow/lib/global_connect.tcl \
               flow/lib/check_gpl.tcl
TOP_PLACE_IN = $(TOP_SETTINGS) $(COMMON_MK)@Placement $(TOP_MK)@Placement $(TOP_BUILD)/3_3_place_gp.odb \
               flow/lib/global_connect.tcl flow/irqd/post_place.tcl flow/lib/report_sram_paths.tcl
TOP_CTS_IN   = $(TOP_SETTINGS) $(TOP_MK)@CTS $(TOP_BUILD)/3_place.odb $(TOP_SLICE) $(TOP_VIEWS)/irqd_slice_latency.txt \
               flow/irqd/clock.tcl \
               flow/lib/macro_clocks.tcl flow/irqd/post_cts.tcl flow/irqd/reports.tcl flow/irqd/setup.tcl \
               flow/lib/report_sram_paths.tcl
TOP_GRT_IN   = $(TOP_SETTINGS) $(TOP_MK)@Routing $(TOP_BUILD)/4_cts.odb flow/irqd/post_grt.tcl \
               flow/irqd/reports.tcl
TOP_ROUTE_IN = $(TOP_SETTINGS) $(TOP_MK)@Routing $(TOP_BUILD)/5_1_grt.odb
TOP_ECO_IN   = $(TOP_SETTINGS) $(TOP_MK)@ECO $(TOP_BUILD)/5_2_route.odb flow/lib/extract.tcl flow/lib/eco.tcl \
               flow/irqd/clock_tune.tcl flow/irqd/reports.tcl $(TOP_VIEWS)/irqd_slice_latency.txt
TOP_HOLD_IN  = $(TOP_SETTINGS) $(TOP_MK)@ECO $(TOP_MK)@Finish $(TOP_BUILD)/5_2_eco.odb flow/lib/extract.tcl \
               flow/irqd/window.tcl flow/irqd/window_lib.tcl flow/irqd/reports.tcl flow/irqd/pin_hold.tcl \
               flow/lib/global_connect.tcl $(TOP_VIEWS)/irqd_slice_typical.lib $(TOP_VIEWS)/irqd_slice_latency.txt
TOP_VT_IN    = $(TOP_SETTINGS) $(TOP_MK)@Finish $(TOP_BUILD)/5_2_hold.odb flow/lib/extract.tcl flow/irqd/vt_eco.tcl \
               $(TOP_VIEWS)/irqd_slice_typical.lib
TOP_FILL_IN  = $(TOP_SETTINGS) $(TOP_BUILD)/5_2_vt.odb
TOP_FINAL_IN = $(TOP_SETTINGS) $(TOP_MK)@Finish $(TOP_BUILD)/5_route.odb flow/irqd/report_final.tcl \
               flow/irqd/reports.tcl flow/lib/report_sram_paths.tcl \
               $(wildcard $(TOP_VIEWS)/irqd_slice.gds)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
top-synth:
	@mkdir -p $(TOP_BUILD)
	@$(TOP_STAGE) $(TOP_BUILD)/synth.stamp $(TOP_BUILD)/1_synth.odb $(TOP_SYNTH_IN) -- \
	  bash -c "$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	           cp $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/"

top-floorplan: $(call top_after,top-synth)
	@$(TOP_STAGE) $(TOP_BUILD)/floorplan.stamp $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOOR_IN) -- \
	  bash -c "$(TOP_ORFS) do-floorplan && cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/"

top-gpl: $(call top_after,top-floorplan)
	@$(TOP_STAGE) $(TOP_BUILD)/gpl.stamp $(TOP_BUILD)/3_3_place_gp.odb $(TOP_GPL_IN) -- \
	  bash -c "$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	           $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/lib/check_gpl.tcl) RUN_LOG_NAME_STEM=3_3_check \
	             CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb && \
	           cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_BUILD)/"

# The clock tree reads 3_place.odb, which ORFS copies from before the repair
top-place: $(call top_after,top-gpl)
	@$(TOP_STAGE) $(TOP_BUILD)/place.stamp $(TOP_BUILD)/3_place.odb $(TOP_PLACE_IN) -- \
	  bash -c "$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	             do-3_6_place_repair_timing && \
	           cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb && \
	           cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/3_place.odb"

top-cts: $(call top_after,top-place)
	@$(TOP_STAGE) $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/4_cts.odb $(TOP_CTS_IN) -- \
	  bash -c "$(TOP_ORFS) do-cts && cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/"

top-grt: $(call top_after,top-cts)
	@$(TOP_STAGE) $(TOP_BUILD)/grt.stamp $(TOP_BUILD)/5_1_grt.odb $(TOP_GRT_IN) -- \
	  bash -c "$(TOP_ORFS) do-5_1_grt && cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD)/"

# Detailed route with antenna repair. It takes about 75 minutes on four
# threads, so it has eight of its own; its result is repeatable at that count.
TOP_ROUTE_CORES = 8

top-route: $(call top_after,top-grt)
	@$(TOP_STAGE) $(TOP_BUILD)/route.stamp $(TOP_BUILD)/5_2_route.odb $(TOP_ROUTE_IN) -- \
	  bash -c "$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route && cp $(TOP_RESULTS)/5_2_route.odb $(TOP_BUILD)/"

# Scripted repair of the routed database, on parasitics extracted in a
# session of their own. The clock balance between the top's registers and
# the slices' is tuned first by Vt swaps, which keep every wire, and timing is
# then repaired. With nothing to repair the database passes through
# unchanged. A change re-routes the whole block, on the route's eight
# threads (on four, its first iteration had not ended after 24 minutes).
top-eco: $(call top_after,top-route)
	@$(TOP_STAGE) $(TOP_BUILD)/eco.stamp $(TOP_BUILD)/5_2_eco.odb $(TOP_ECO_IN) -- \
	  bash -c "$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/lib/extract.tcl) RUN_LOG_NAME_STEM=5_2_extract \
	             EXTRACT_ODB=$(TOP_BUILD)/5_2_route.odb EXTRACT_SPEF=$(TOP_BUILD)/5_2_route.spef && \
	           $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/irqd/clock_tune.tcl) RUN_LOG_NAME_STEM=5_2_tune \
	             TUNE_ODB=$(TOP_BUILD)/5_2_route.odb TUNE_SPEF=$(TOP_BUILD)/5_2_route.spef \
	             TUNE_OUT=$(TOP_BUILD)/5_2_tuned.odb && \
	           $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/lib/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco \
	             ECO_ODB=$(TOP_BUILD)/5_2_tuned.odb ECO_SPEF=$(TOP_BUILD)/5_2_route.spef \
	             ECO_OUT=$(TOP_BUILD)/5_2_eco.odb ECO_LOG=$(TOP_WORK)/logs/asap7/irqd/base/5_2_eco.log"

# The register window first: window.tcl plans, on the timer at slow,
# typical and fast, the Vt swaps in the top's register tree and the delay
# buffers before it that bring the top's registers to the slices'. Then the
# hold margin at the slices' pins for the derates that flat timing puts
# inside the slices and their views do not show. pin_hold.tcl carries out
# both under one incremental route, and routes only when a net changed.
TOP_CORNERS_ALL = slow typical fast

top-hold: $(call top_after,top-eco)
	@$(TOP_STAGE) $(TOP_BUILD)/hold.stamp $(TOP_BUILD)/5_2_hold.odb $(TOP_HOLD_IN) -- \
	  bash -c "$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/lib/extract.tcl) RUN_LOG_NAME_STEM=5_2_hold_extract \
	             EXTRACT_ODB=$(TOP_BUILD)/5_2_eco.odb EXTRACT_SPEF=$(TOP_BUILD)/5_2_eco.spef && \
	           $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/irqd/window.tcl) RUN_LOG_NAME_STEM=5_2_window \
	             CORNERS='$(TOP_CORNERS_ALL)' WINDOW_ODB=$(TOP_BUILD)/5_2_eco.odb WINDOW_SPEF=$(TOP_BUILD)/5_2_eco.spef \
	             WINDOW_PLAN=$(TOP_BUILD)/window_plan.txt && \
	           $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/irqd/pin_hold.tcl) RUN_LOG_NAME_STEM=5_2_hold \
	             CORNERS='$(TOP_CORNERS_ALL)' WINDOW_PLAN=$(TOP_BUILD)/window_plan.txt \
	             HOLD_ODB=$(TOP_BUILD)/5_2_eco.odb HOLD_SPEF=$(TOP_BUILD)/5_2_eco.spef HOLD_OUT=$(TOP_BUILD)/5_2_hold.odb \
	             HOLD_LOG=$(TOP_WORK)/logs/asap7/irqd/base/5_2_hold.log"

# Clock-pin slew at the typical corner, which sign-off limits and the
# repair above does not load, mended by Vt swaps that keep every wire; then
# judged again at slow and fast
top-vt: $(call top_after,top-hold)
	@$(TOP_STAGE) $(TOP_BUILD)/vt.stamp $(TOP_BUILD)/5_2_vt.odb $(TOP_VT_IN) -- \
	  bash -c "$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/lib/extract.tcl) RUN_LOG_NAME_STEM=5_2_vt_extract \
	             EXTRACT_ODB=$(TOP_BUILD)/5_2_hold.odb EXTRACT_SPEF=$(TOP_BUILD)/5_2_hold.spef && \
	           $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/irqd/vt_eco.tcl) RUN_LOG_NAME_STEM=5_2_vt CORNERS=typical \
	             VT_STEP=swap VT_ODB=$(TOP_BUILD)/5_2_hold.odb VT_SPEF=$(TOP_BUILD)/5_2_hold.spef \
	             VT_OUT=$(TOP_BUILD)/5_2_vt.odb && \
	           $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/irqd/vt_eco.tcl) RUN_LOG_NAME_STEM=5_2_vt_judge \
	             VT_STEP=judge VT_SPEF=$(TOP_BUILD)/5_2_hold.spef VT_OUT=$(TOP_BUILD)/5_2_vt.odb"

# ORFS fills 5_2_route.odb, which the repaired database replaces first
top-fill: $(call top_after,top-vt)
	@$(TOP_STAGE) $(TOP_BUILD)/fill.stamp $(TOP_BUILD)/5_route.odb $(TOP_FILL_IN) -- \
	  bash -c "cp $(TOP_BUILD)/5_2_vt.odb $(TOP_RESULTS)/5_2_route.odb && \
	           $(TOP_ORFS) FILL_CELLS='$(TOP_FILL_CELLS)' do-5_3_fillcell do-5_route do-5_route.sdc && \
	           cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/"

# Final report and GDS, with the slice layout merged
top-final: $(call top_after,top-fill)
	@$(TOP_STAGE) $(TOP_BUILD)/final.stamp $(TOP_BUILD)/6_final.gds $(TOP_FINAL_IN) -- \
	  bash -c "$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && $(TOP_ORFS) do-gds && \
	           cp $(addprefix $(TOP_RESULTS)/6_final.,odb sdc v def spef gds) $(TOP_BUILD)/"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
top-picture: top-place
	openroad -python -exit flow/irqd/picture.py $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/top_placed.png

top-image:
	klayout -b -r flow/irqd/routed_image.py -rd gds=$(TOP_BUILD)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$(TOP_BUILD)/irqd_routed.png

# ----------------------------------------------------------------------------
# Flat timing of both levels
# ----------------------------------------------------------------------------
# FLAT_TOP and FLAT_SLICE each name a sign-off run folder or a flow build
# folder with 6_final.v and 6_final.spef.
FLAT_TOP     ?= $(abspath $(BUILD))/signoff/irqd
FLAT_SLICE   ?= $(abspath $(BUILD))/signoff/irqd_slice
FLAT_OUT     ?= $(TOP_BUILD)/flat
FLAT_THREADS ?= 2

top-flat:
	FLAT_TOP=$(abspath $(FLAT_TOP)) FLAT_SLICE=$(abspath $(FLAT_SLICE)) FLAT_OUT=$(abspath $(FLAT_OUT)) \
	  FLAT_THREADS=$(FLAT_THREADS) sta -no_splash -exit scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Slice models against flat timing
# ----------------------------------------------------------------------------
# The levels as for top-flat, and the slice models from SLICE_VIEWS. The
# sessions run one at a time.
.PHONY: top-model-tolerance

TOLERANCE_OUT     ?= $(TOP_BUILD)/tolerance
TOLERANCE_THREADS ?= 2

top-model-tolerance:
	TOLERANCE_TOP=$(abspath $(FLAT_TOP)) TOLERANCE_SLICE=$(abspath $(FLAT_SLICE)) TOLERANCE_VIEWS=$(TOP_VIEWS) \
	  TOLERANCE_OUT=$(abspath $(TOLERANCE_OUT)) TOLERANCE_THREADS=$(TOLERANCE_THREADS) \
	  sta -no_splash -exit scripts/model_tolerance.tcl

# ----------------------------------------------------------------------------
# Constraints and taps of the placed top, as CI runs them
# ----------------------------------------------------------------------------
top-early: top-gpl
	signoff run signoff/irqd.toml --early $(TOP_BUILD)/3_3_place_gp.odb -D slice_views=$(TOP_VIEWS) \
	  -D top_build=$(TOP_BUILD)

# ----------------------------------------------------------------------------
# Early check on the synthesized netlist, for CI
# ----------------------------------------------------------------------------
.PHONY: top-early-synth

top-early-synth: top-synth
	signoff run signoff/irqd.toml --early $(TOP_BUILD)/1_2_yosys.v -D slice_views=$(TOP_VIEWS) \
	  --out $(abspath $(BUILD))/signoff/irqd.early

# ----------------------------------------------------------------------------
# Cells of the final database, for the README and the documents
# ----------------------------------------------------------------------------
# The assembled top: each slice is drawn with the cells of the slice's own
# final database (IMAGE_SLICE_ODB), at its instance's place.
.PHONY: top-image-final

IMAGE_SLICE_ODB ?= $(SLICE_BUILD)/6_final.odb

top-image-final:
	openroad -python -no_init -no_splash -exit flow/lib/placement_boxes.py \
	  $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/top_final.boxes irqd_slice=$(IMAGE_SLICE_ODB)
	klayout -b -r flow/lib/save_image.py -rd boxes=$(TOP_BUILD)/top_final.boxes \
	  -rd image=$(TOP_BUILD)/top_final.png
