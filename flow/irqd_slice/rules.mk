# ============================================================================
# rules.mk : flow targets of the redistributor slice
# ============================================================================

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-grt slice-route slice-eco \
        slice-fill slice-final slice-check slice-clock slice-sram-paths slice-pins slice-image slice-image-routed \
        slice-early

FLOW_HOME     ?= /opt/orfs/flow
SLICE_BUILD    = $(abspath $(BUILD))/irqd_slice
SLICE_WORK     = $(SLICE_BUILD)/orfs
SLICE_RESULTS  = $(SLICE_WORK)/results/asap7/irqd_slice/base
SLICE_CONFIG   = $(abspath flow/irqd_slice/config.mk)
SLICE_STAGE    = flow/lib/stage.sh
SLICE_JSON    ?= designs/irqd_slice.json
SLICE_RULE     = ============================================================================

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
                  flow/irqd_slice/floorplan.tcl flow/irqd_slice/pin_sides.tcl flow/irqd_slice/pin_places.tcl \
                  flow/irqd_slice/pdn.tcl
SLICE_GPL_IN    = $(SLICE_SETTINGS) $(COMMON_MK)@Corners $(COMMON_MK)@Placement $(COMMON_MK)@Repair \
                  $(SLICE_MK)@Placement $(SLICE_BUILD)/2_floorplan.odb flow/lib/scan_stitch.tcl \
                  flow/lib/check_gpl.tcl flow/lib/global_connect.tcl
SLICE_PLACE_IN  = $(SLICE_SETTINGS) $(COMMON_MK)@Corners $(COMMON_MK)@Placement $(COMMON_MK)@Repair \
                  $(SLICE_MK)@Placement $(SLICE_BUILD)/3_3_place_gp.odb flow/lib/report_placed.tcl \
                  flow/lib/report_sram_paths.tcl flow/lib/post_place.tcl
SLICE_CTS_IN    = $(SLICE_SETTINGS) $(COMMON_MK)@Corners $(COMMON_MK)@Repair $(SLICE_MK)@CTS \
                  $(SLICE_BUILD)/3_place.odb $(SLICE_SDC) flow/irqd_slice/clock.tcl flow/lib/macro_clocks.tcl \
                  flow/lib/post_cts.tcl flow/lib/report_sram_paths.tcl
SLICE_GRT_IN    = $(SLICE_SETTINGS) $(COMMON_MK)@Corners $(COMMON_MK)@Repair $(SLICE_MK)@Routing \
                  $(SLICE_BUILD)/4_cts.odb flow/irqd_slice/pre_grt.tcl flow/lib/report_grt.tcl \
                  flow/lib/report_sram_paths.tcl
SLICE_ROUTE_IN  = $(SLICE_SETTINGS) $(SLICE_MK)@Routing $(SLICE_BUILD)/5_1_grt.odb
SLICE_ECO_IN    = $(SLICE_SETTINGS) $(COMMON_MK)@Corners $(COMMON_MK)@Repair $(SLICE_MK)@ECO \
                  $(SLICE_BUILD)/5_2_route.odb $(SLICE_SDC) flow/lib/extract.tcl flow/lib/eco.tcl
SLICE_FILL_IN   = $(SLICE_SETTINGS) $(SLICE_MK)@Finish $(SLICE_BUILD)/5_2_eco.odb
SLICE_FINAL_IN  = $(SLICE_SETTINGS) $(COMMON_MK)@Corners $(SLICE_MK)@Finish $(SLICE_BUILD)/5_route.odb \
                  flow/lib/report_final.tcl flow/lib/report_sram_paths.tcl

# SLICE_STAGE_ONLY=1 runs a stage on the databases already built without
# checking the stages before it, so that RTL edits made meanwhile do not
# start synthesis again.
slice_after = $(if $(SLICE_STAGE_ONLY),,$(1))

# Fill goes in after routing, so the decap cells, whose M1 shapes can touch
# routed wires, are left out. The filler placer wants fillers of every Vt
# implant in use.
SLICE_FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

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

slice-cts: $(call slice_after,slice-place)
	@$(SLICE_STAGE) $(SLICE_BUILD)/cts.stamp $(SLICE_BUILD)/4_cts.odb $(SLICE_CTS_IN) -- \
	  bash -c "$(SLICE_ORFS) do-cts && cp $(SLICE_RESULTS)/4_cts.odb $(SLICE_BUILD)/"

slice-grt: $(call slice_after,slice-cts)
	@$(SLICE_STAGE) $(SLICE_BUILD)/grt.stamp $(SLICE_BUILD)/5_1_grt.odb $(SLICE_GRT_IN) -- \
	  bash -c "$(SLICE_ORFS) do-5_1_grt && cp $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_BUILD)/"

# Detailed route with antenna repair. It takes about 85 minutes on four
# threads, so it has eight of its own; its result is repeatable at that count.
SLICE_ROUTE_CORES = 8

slice-route: $(call slice_after,slice-grt)
	@$(SLICE_STAGE) $(SLICE_BUILD)/route.stamp $(SLICE_BUILD)/5_2_route.odb $(SLICE_ROUTE_IN) -- \
	  bash -c "$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) do-5_2_route && cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_BUILD)/"

# Timing repair on the routed database. With nothing to repair the database
# passes through unchanged.
slice-eco: $(call slice_after,slice-route)
	@$(SLICE_STAGE) $(SLICE_BUILD)/eco.stamp $(SLICE_BUILD)/5_2_eco.odb $(SLICE_ECO_IN) -- \
	  bash -c "$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/lib/extract.tcl) RUN_LOG_NAME_STEM=5_2_extract \
	             EXTRACT_ODB=$(SLICE_BUILD)/5_2_route.odb EXTRACT_SPEF=$(SLICE_BUILD)/5_2_route.spef && \
	           $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco \
	             ECO_ODB=$(SLICE_BUILD)/5_2_route.odb ECO_SPEF=$(SLICE_BUILD)/5_2_route.spef \
	             ECO_OUT=$(SLICE_BUILD)/5_2_eco.odb ECO_LOG=$(SLICE_WORK)/logs/asap7/irqd_slice/base/5_2_eco.log"

# ORFS fills 5_2_route.odb, which the repaired database replaces first.
slice-fill: $(call slice_after,slice-eco)
	@$(SLICE_STAGE) $(SLICE_BUILD)/fill.stamp $(SLICE_BUILD)/5_route.odb $(SLICE_FILL_IN) -- \
	  bash -c "cp $(SLICE_BUILD)/5_2_eco.odb $(SLICE_RESULTS)/5_2_route.odb && \
	           $(SLICE_ORFS) FILL_CELLS='$(SLICE_FILL_CELLS)' do-5_3_fillcell do-5_route do-5_route.sdc && \
	           cp $(SLICE_RESULTS)/5_route.odb $(SLICE_BUILD)/"

slice-final: $(call slice_after,slice-fill)
	@$(SLICE_STAGE) $(SLICE_BUILD)/final.stamp $(SLICE_BUILD)/6_final.gds $(SLICE_FINAL_IN) -- \
	  bash -c "$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && $(SLICE_ORFS) do-gds && \
	           cp $(addprefix $(SLICE_RESULTS)/6_final.,odb sdc v def spef gds) $(SLICE_BUILD)/"

# ----------------------------------------------------------------------------
# Clock tree and SRAM path checks, on the routed slice by default
# ----------------------------------------------------------------------------
# The clock check holds every register on a port path within 30 ps of the
# registers' mean arrival, the allowance that the port budgets leave for it.
SLICE_REPORT_ODB  ?= $(SLICE_BUILD)/6_final.odb
SLICE_REPORT_SPEF ?= $(if $(filter %6_final.odb,$(SLICE_REPORT_ODB)),$(SLICE_BUILD)/6_final.spef)
SLICE_CHECK_RUN    = $(SLICE_ORFS) run REPORT_ODB=$(SLICE_REPORT_ODB) REPORT_SPEF=$(SLICE_REPORT_SPEF)
SLICE_SRAM_SDC    ?= constraints/irqd_slice.func.sdc

slice-clock:
	status=0; \
	for corner in slow fast typical; do \
	  $(SLICE_CHECK_RUN) RUN_SCRIPT=$(abspath flow/lib/report_clock.tcl) RUN_LOG_NAME_STEM=check_clock_$$corner \
	    CORNERS=$$corner REPORT_SDC=$(abspath constraints/irqd_slice.func.sdc) CLOCK_WINDOW_PS=30 || status=1; \
	done; \
	exit $$status

slice-sram-paths:
	$(SLICE_CHECK_RUN) RUN_SCRIPT=$(abspath flow/lib/check_sram_paths.tcl) RUN_LOG_NAME_STEM=check_sram_paths \
	  REPORT_SDC=$(abspath $(SLICE_SRAM_SDC))

# ----------------------------------------------------------------------------
# Floorplan targets and Vt share, after global placement by default
# ----------------------------------------------------------------------------
SLICE_CHECK_ODB ?= $(SLICE_BUILD)/3_3_place_gp.odb

slice-check: slice-gpl
	python3 scripts/check_floorplan.py --level slice --odb $(SLICE_CHECK_ODB) \
	  --config flow/irqd_slice/config.mk
	python3 scripts/vt_share.py $(SLICE_CHECK_ODB)

# ----------------------------------------------------------------------------
# Pin places
# ----------------------------------------------------------------------------
# The top's floorplan is drawn against the published pins, so they are written
# once from an io placement on the derived outline and then stay fixed. That
# placement runs with IO_CONSTRAINTS=$(abspath flow/irqd_slice/pin_sides.tcl)
# on make's command line. Names are braced, since bus bits would otherwise run
# as commands.
slice-pins:
	{ printf '%s\n' '# $(SLICE_RULE)' '# pin_places.tcl : fixed pin places of the redistributor slice' '# $(SLICE_RULE)' \
	    '# Written by make slice-pins from the io placement of the slice.' ''; \
	  sed -n 's/^place_pin -pin_name \([^ ]*\)/place_pin -pin_name {\1}/p' $(SLICE_RESULTS)/3_2_place_iop.tcl; } \
	  > flow/irqd_slice/pin_places.tcl

# ----------------------------------------------------------------------------
# Pictures of the placed and the routed slice
# ----------------------------------------------------------------------------
slice-image-routed: $(call slice_after,slice-final)
	klayout -b -r flow/lib/gds_image.py -rd gds=$(SLICE_BUILD)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$(SLICE_BUILD)/slice_routed.png

slice-image: slice-place
	openroad -python -no_init -no_splash -exit flow/lib/placement_boxes.py \
	  $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/slice_placed.boxes
	klayout -b -r flow/lib/save_image.py -rd boxes=$(SLICE_BUILD)/slice_placed.boxes \
	  -rd image=$(SLICE_BUILD)/slice_placed.png

# Cells of the final database, for the README and the documents
slice-image-final: $(call slice_after,slice-final)
	openroad -python -no_init -no_splash -exit flow/lib/placement_boxes.py \
	  $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/slice_final.boxes
	klayout -b -r flow/lib/save_image.py -rd boxes=$(SLICE_BUILD)/slice_final.boxes \
	  -rd image=$(SLICE_BUILD)/slice_final.png

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------
slice-early: slice-gpl
	signoff run signoff/irqd_slice.toml --early $(SLICE_BUILD)/3_3_place_gp.odb
