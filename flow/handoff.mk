# ============================================================================
# handoff.mk : views of both levels for the chip
# ============================================================================

.PHONY: handoff handoff-slice handoff-top handoff-units

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Flow builds hold the databases and GDS, sign-off runs the netlist, the
# parasitics and the verdict. HANDOFF_DRAFT=1 writes views from a run that did
# not pass, or from uncommitted inputs, and marks their manifest draft.
HANDOFF_SLICE_BUILD ?= $(abspath $(BUILD))/irqd_slice
HANDOFF_TOP_BUILD   ?= $(abspath $(BUILD))/irqd
HANDOFF_SLICE_RUN   ?= $(abspath $(BUILD))/signoff/irqd_slice
HANDOFF_TOP_RUN     ?= $(abspath $(BUILD))/signoff/irqd
HANDOFF_SLICE_LABEL ?= $(notdir $(HANDOFF_SLICE_RUN))
HANDOFF_TOP_LABEL   ?= $(notdir $(HANDOFF_TOP_RUN))
HANDOFF_DRAFT       ?=

# Both levels record the commit that was checked out when make started
HANDOFF_COMMIT := $(shell git rev-parse HEAD)

HANDOFF_DIR    = $(abspath $(BUILD))/handoff
HANDOFF_WORK   = $(HANDOFF_DIR)/work
HANDOFF_SLICE  = $(HANDOFF_DIR)/irqd_slice
HANDOFF_TOP    = $(HANDOFF_DIR)/irqd
HANDOFF_MODES  = func shift bist
HANDOFF_SCRIPT = scripts/handoff/write_sdc.tcl scripts/handoff/budgets.py scripts/handoff/manifest.py

# Sign-off names its parasitics by corner
handoff_spef = $(1)/parasitics/$(if $(filter slow,$(2)),SS,$(if $(filter fast,$(2)),FF,TT)).spef

define handoff_need
	@for file in $(1); do \
	  test -s $$file || { echo "FAIL: hand-off input $$file is missing"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
HANDOFF_SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(HANDOFF_WORK)/irqd_slice IRQD_REPORT_DIR=$(HANDOFF_WORK)/irqd_slice \
  DESIGN_JSON=$(abspath $(SLICE_JSON)) DONT_USE_CELLS='$(SLICE_DONT_USE)'

HANDOFF_SLICE_IN   = $(HANDOFF_SLICE_RUN)/report.json $(HANDOFF_SLICE_RUN)/layout/final.v \
                     $(HANDOFF_SLICE_RUN)/layout/final.odb $(foreach corner,slow typical fast,$(call handoff_spef,$(HANDOFF_SLICE_RUN),$(corner))) \
                     $(HANDOFF_SLICE_BUILD)/6_final.odb $(HANDOFF_SLICE_BUILD)/6_final.gds
HANDOFF_SLICE_REPO = $(foreach mode,$(HANDOFF_MODES),constraints/irqd_slice.$(mode).sdc) flow/irqd_slice/flow.sdc \
                     flow/irqd_slice/views.sdc flow/irqd_slice/config.mk flow/lib/common.mk flow/lib/write_views.tcl \
                     $(HANDOFF_SCRIPT)

handoff-slice:
	$(call handoff_need,$(HANDOFF_SLICE_IN) $(HANDOFF_SLICE_REPO))
	rm -rf $(HANDOFF_SLICE) $(HANDOFF_WORK)/irqd_slice
	mkdir -p $(HANDOFF_SLICE)

	cp $(HANDOFF_SLICE_BUILD)/6_final.gds $(HANDOFF_SLICE)/irqd_slice.gds
	cp $(HANDOFF_SLICE_RUN)/layout/final.v $(HANDOFF_SLICE)/irqd_slice.v
	$(foreach corner,slow typical fast,cp $(call handoff_spef,$(HANDOFF_SLICE_RUN),$(corner)) $(HANDOFF_SLICE)/irqd_slice_$(corner).spef && ) true

	printf '# %-10s %-9s %8s\n' clock corner ps > $(HANDOFF_SLICE)/irqd_slice_latency.txt
	$(foreach corner,slow typical fast,$(HANDOFF_SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/lib/write_views.tcl) \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) VIEW_ODB=$(HANDOFF_SLICE_BUILD)/6_final.odb \
	  VIEW_SPEF=$(call handoff_spef,$(HANDOFF_SLICE_RUN),$(corner)) VIEW_SDC=$(abspath flow/irqd_slice/views.sdc) \
	  VIEW_DIR=$(HANDOFF_SLICE) && ) true

	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE_ORFS) run RUN_SCRIPT=$(abspath scripts/handoff/write_sdc.tcl) \
	  RUN_LOG_NAME_STEM=sdc_$(mode) CORNERS=slow HANDOFF_NETLIST=$(HANDOFF_SLICE)/irqd_slice.v \
	  HANDOFF_SPEF=$(HANDOFF_SLICE)/irqd_slice_slow.spef HANDOFF_MODE_SDC=constraints/irqd_slice.$(mode).sdc \
	  HANDOFF_OUT=$(HANDOFF_SLICE)/irqd_slice.$(mode).sdc && ) true
	python3 scripts/handoff/budgets.py $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_SLICE)/irqd_slice.$(mode).sdc) \
	  --out $(HANDOFF_SLICE)/irqd_slice_budgets.csv

	python3 scripts/handoff/manifest.py --level irqd_slice --run $(HANDOFF_SLICE_RUN) --label $(HANDOFF_SLICE_LABEL) \
	  --views $(HANDOFF_SLICE) --commit $(HANDOFF_COMMIT) $(if $(HANDOFF_DRAFT),--draft) \
	  --same $(HANDOFF_SLICE_BUILD)/6_final.odb=$(HANDOFF_SLICE_RUN)/layout/final.odb \
	  --judged $(HANDOFF_SLICE_BUILD)/6_final.gds \
	  $(addprefix --committed ,$(HANDOFF_SLICE_REPO)) \
	  --source irqd_slice.gds=$(HANDOFF_SLICE_BUILD)/6_final.gds \
	  --source irqd_slice.v=$(HANDOFF_SLICE_RUN)/layout/final.v \
	  $(foreach corner,slow typical fast,--source irqd_slice_$(corner).spef=$(call handoff_spef,$(HANDOFF_SLICE_RUN),$(corner)) \
	    --source irqd_slice_$(corner).lib=$(HANDOFF_SLICE_BUILD)/6_final.odb+$(call handoff_spef,$(HANDOFF_SLICE_RUN),$(corner))) \
	  --source irqd_slice.lef=$(HANDOFF_SLICE_BUILD)/6_final.odb \
	  --source irqd_slice_latency.txt=$(HANDOFF_SLICE_BUILD)/6_final.odb \
	  $(foreach mode,$(HANDOFF_MODES),--source irqd_slice.$(mode).sdc=constraints/irqd_slice.$(mode).sdc) \
	  --source irqd_slice_budgets.csv=$(subst $(eval) ,+,$(foreach mode,$(HANDOFF_MODES),constraints/irqd_slice.$(mode).sdc))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top is timed with the slice views of this hand-off, so its own views
# rest on the same slice run. The slice's views.sdc reads the level's own
# flow.sdc, which at the top leaves the test inputs and SRAM collars free, so
# the top's model keeps its shift and BIST arcs.
HANDOFF_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(HANDOFF_WORK)/irqd IRQD_REPORT_DIR=$(HANDOFF_WORK)/irqd \
  SLICE_VIEWS=$(HANDOFF_SLICE) DONT_USE_CELLS='$(TOP_DONT_USE)'

HANDOFF_TOP_IN   = $(HANDOFF_TOP_RUN)/report.json $(HANDOFF_TOP_RUN)/layout/final.v \
                   $(HANDOFF_TOP_RUN)/layout/final.odb $(foreach corner,slow typical fast,$(call handoff_spef,$(HANDOFF_TOP_RUN),$(corner))) \
                   $(HANDOFF_TOP_BUILD)/6_final.odb $(HANDOFF_TOP_BUILD)/6_final.gds
HANDOFF_TOP_REPO = $(foreach mode,$(HANDOFF_MODES),constraints/irqd.$(mode).sdc) flow/irqd/flow.sdc \
                   flow/irqd_slice/views.sdc flow/irqd/config.mk flow/lib/common.mk flow/lib/write_views.tcl \
                   $(HANDOFF_SCRIPT) scripts/handoff/keepout_lef.py

# The keep-out of flow/irqd/setup.tcl, left open for the chip's monitor
HANDOFF_KEEPOUT_UM     = 25.0
HANDOFF_KEEPOUT_LAYERS = LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6

handoff-top: handoff-slice
	$(call handoff_need,$(HANDOFF_TOP_IN) $(HANDOFF_TOP_REPO))
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)/irqd
	mkdir -p $(HANDOFF_TOP)

	cp $(HANDOFF_TOP_BUILD)/6_final.gds $(HANDOFF_TOP)/irqd.gds
	cp $(HANDOFF_TOP_RUN)/layout/final.v $(HANDOFF_TOP)/irqd.v
	$(foreach corner,slow typical fast,cp $(call handoff_spef,$(HANDOFF_TOP_RUN),$(corner)) $(HANDOFF_TOP)/irqd_$(corner).spef && ) true

	printf '# %-10s %-9s %8s\n' clock corner ps > $(HANDOFF_TOP)/irqd_latency.txt
	$(foreach corner,slow typical fast,$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/lib/write_views.tcl) \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) VIEW_ODB=$(HANDOFF_TOP_BUILD)/6_final.odb \
	  VIEW_SPEF=$(call handoff_spef,$(HANDOFF_TOP_RUN),$(corner)) VIEW_SDC=$(abspath flow/irqd_slice/views.sdc) \
	  VIEW_DIR=$(HANDOFF_TOP) && ) true
	python3 scripts/handoff/keepout_lef.py $(HANDOFF_TOP)/irqd.lef --size $(HANDOFF_KEEPOUT_UM) \
	  --layers $(HANDOFF_KEEPOUT_LAYERS)

	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/handoff/write_sdc.tcl) \
	  RUN_LOG_NAME_STEM=sdc_$(mode) CORNERS=slow HANDOFF_NETLIST=$(HANDOFF_TOP)/irqd.v \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/irqd_slow.spef HANDOFF_MODE_SDC=constraints/irqd.$(mode).sdc \
	  HANDOFF_OUT=$(HANDOFF_TOP)/irqd.$(mode).sdc && ) true
	python3 scripts/handoff/budgets.py $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_TOP)/irqd.$(mode).sdc) \
	  --out $(HANDOFF_TOP)/irqd_budgets.csv

	python3 scripts/handoff/manifest.py --level irqd --run $(HANDOFF_TOP_RUN) --label $(HANDOFF_TOP_LABEL) \
	  --views $(HANDOFF_TOP) --commit $(HANDOFF_COMMIT) $(if $(HANDOFF_DRAFT),--draft) \
	  --same $(HANDOFF_TOP_BUILD)/6_final.odb=$(HANDOFF_TOP_RUN)/layout/final.odb \
	  --judged $(HANDOFF_TOP_BUILD)/6_final.gds \
	  $(addprefix --committed ,$(HANDOFF_TOP_REPO)) \
	  --source irqd.gds=$(HANDOFF_TOP_BUILD)/6_final.gds \
	  --source irqd.v=$(HANDOFF_TOP_RUN)/layout/final.v \
	  $(foreach corner,slow typical fast,--source irqd_$(corner).spef=$(call handoff_spef,$(HANDOFF_TOP_RUN),$(corner)) \
	    --source irqd_$(corner).lib=$(HANDOFF_TOP_BUILD)/6_final.odb+$(call handoff_spef,$(HANDOFF_TOP_RUN),$(corner))+$(HANDOFF_SLICE)/irqd_slice_$(corner).lib) \
	  --source irqd.lef=$(HANDOFF_TOP_BUILD)/6_final.odb \
	  --source irqd_latency.txt=$(HANDOFF_TOP_BUILD)/6_final.odb \
	  $(foreach mode,$(HANDOFF_MODES),--source irqd.$(mode).sdc=constraints/irqd.$(mode).sdc) \
	  --source irqd_budgets.csv=$(subst $(eval) ,+,$(foreach mode,$(HANDOFF_MODES),constraints/irqd.$(mode).sdc))

handoff: handoff-slice handoff-top
	@cd $(HANDOFF_DIR) && ls -l irqd_slice irqd

# ----------------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------------
# Hierarchical synthesis of each level with its own settings, for the planned
# sizes in the specification. The slice views give the top its black boxes.
HANDOFF_UNITS = $(abspath $(BUILD))/units

handoff-units:
	rm -rf $(HANDOFF_UNITS)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(HANDOFF_UNITS)/irqd_slice \
	  DESIGN_JSON=$(abspath $(SLICE_JSON)) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	  SYNTH_SCRIPT=$(abspath scripts/handoff/unit_synth.tcl) do-yosys-canonicalize do-yosys
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(HANDOFF_UNITS)/irqd \
	  SLICE_VIEWS=$(TOP_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  SYNTH_SCRIPT=$(abspath scripts/handoff/unit_synth.tcl) do-yosys-canonicalize do-yosys
	python3 scripts/handoff/unit_cells.py $(HANDOFF_UNITS)/irqd_slice/results/asap7/irqd_slice/base/unit_netlist.json \
	  irqd_slice --black-box fakeram_256x128 --black-box fakeram7_64x256 --black-box fakeram7_128x64 \
	  | tee $(HANDOFF_UNITS)/irqd_slice_units.txt
	python3 scripts/handoff/unit_cells.py $(HANDOFF_UNITS)/irqd/results/asap7/irqd/base/unit_netlist.json \
	  irqd --black-box irqd_slice --black-box fakeram7_2048x39 --black-box fakeram7_256x32 \
	  | tee $(HANDOFF_UNITS)/irqd_units.txt
