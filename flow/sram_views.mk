# ============================================================================
# sram_views.mk : power-free SRAM Liberty for sign-off
# ============================================================================

.PHONY: sram-views test-sram-views-case

# Every kit SRAM of both levels. Sign-off's [[macro]] entries name these
# copies, so that each SRAM's power is the specification's estimate alone.
SRAM_VIEWS_KIT ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_VIEWS     ?= $(abspath $(BUILD))/sram_views
SRAM_NAMES      = fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram7_2048x39 fakeram7_256x32

sram-views:
	python3 scripts/sram_views.py --kit $(SRAM_VIEWS_KIT) --out $(SRAM_VIEWS) $(SRAM_NAMES)
	python3 scripts/check_sram_views.py --kit $(SRAM_VIEWS_KIT) --views $(SRAM_VIEWS) $(SRAM_NAMES)

# Bad input: the kit's own file, power and all, must fail the check
test-sram-views-case:
	bash tests/cases/sram_views/run.sh $(SRAM_VIEWS_KIT)

# Every sign-off run reads the views
slice-early top-early top-early-synth: sram-views
