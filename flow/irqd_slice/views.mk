# ============================================================================
# views.mk : slice abstract and timing views for the top
# ============================================================================

.PHONY: slice-views-early

# Views from the globally placed slice, with placement parasitics. They let
# the top synthesize and run its early check before the slice is routed; the
# final views come from the routed slice. Each corner is written in a session
# of its own, because with both loaded the fast view takes the slow delays.
SLICE_VIEWS_DIR = $(SLICE_BUILD)/views

slice-views-early: slice-gpl
	@mkdir -p $(SLICE_VIEWS_DIR)
	$(SLICE_ORFS) ABSTRACT_SOURCE=3_3_place_gp CORNERS=slow do-generate_abstract
	cp $(SLICE_RESULTS)/irqd_slice_slow.lib $(SLICE_VIEWS_DIR)/irqd_slice_slow.lib
	$(SLICE_ORFS) ABSTRACT_SOURCE=3_3_place_gp CORNERS=fast do-generate_abstract
	cp $(SLICE_RESULTS)/irqd_slice_fast.lib $(SLICE_VIEWS_DIR)/irqd_slice_fast.lib
	$(SLICE_ORFS) ABSTRACT_SOURCE=3_3_place_gp CORNERS= CORNER=TC do-generate_abstract
	cp $(SLICE_RESULTS)/irqd_slice_typ.lib $(SLICE_VIEWS_DIR)/irqd_slice_typical.lib
	cp $(SLICE_RESULTS)/irqd_slice.lef $(SLICE_VIEWS_DIR)/irqd_slice.lef
