# ============================================================================
# views.mk : slice abstract and timing views for the top
# ============================================================================

.PHONY: slice-views slice-views-early

SLICE_VIEWS_DIR = $(SLICE_BUILD)/views

# ----------------------------------------------------------------------------
# Views of the routed slice
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own from extracted parasitics,
# and the latency file gives the mean clock arrival at the registers for the
# top's tree.
SLICE_VIEWS_RUN = $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/lib/write_views.tcl) \
  VIEW_ODB=$(SLICE_BUILD)/6_final.odb VIEW_SPEF=$(SLICE_BUILD)/6_final.spef \
  VIEW_SDC=$(abspath flow/irqd_slice/views.sdc) VIEW_DIR=$(SLICE_VIEWS_DIR)

slice-views: $(call slice_after,slice-final)
	rm -rf $(SLICE_VIEWS_DIR)
	@mkdir -p $(SLICE_VIEWS_DIR)
	printf '# %-10s %-9s %8s\n' clock corner ps > $(SLICE_VIEWS_DIR)/irqd_slice_latency.txt
	$(SLICE_VIEWS_RUN) CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow
	$(SLICE_VIEWS_RUN) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast
	$(SLICE_VIEWS_RUN) CORNERS=typical RUN_LOG_NAME_STEM=7_views_typical
	cp $(SLICE_BUILD)/6_final.gds $(SLICE_VIEWS_DIR)/irqd_slice.gds

# ----------------------------------------------------------------------------
# Early views
# ----------------------------------------------------------------------------
# Views from the globally placed slice, with placement parasitics. They let
# the top synthesize and run its early check before the slice is routed.
slice-views-early: slice-gpl
	@mkdir -p $(SLICE_VIEWS_DIR)
	$(SLICE_ORFS) ABSTRACT_SOURCE=3_3_place_gp CORNERS=slow do-generate_abstract
	cp $(SLICE_RESULTS)/irqd_slice_slow.lib $(SLICE_VIEWS_DIR)/irqd_slice_slow.lib
	$(SLICE_ORFS) ABSTRACT_SOURCE=3_3_place_gp CORNERS=fast do-generate_abstract
	cp $(SLICE_RESULTS)/irqd_slice_fast.lib $(SLICE_VIEWS_DIR)/irqd_slice_fast.lib
	$(SLICE_ORFS) ABSTRACT_SOURCE=3_3_place_gp CORNERS= CORNER=TC do-generate_abstract
	cp $(SLICE_RESULTS)/irqd_slice_typ.lib $(SLICE_VIEWS_DIR)/irqd_slice_typical.lib
	cp $(SLICE_RESULTS)/irqd_slice.lef $(SLICE_VIEWS_DIR)/irqd_slice.lef
