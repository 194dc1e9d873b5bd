# ============================================================================
# Makefile : builds, tests and signs off otterburn-irqd
# ============================================================================

SHELL := /bin/bash
BUILD ?= build

.PHONY: all model test

all: test

# ----------------------------------------------------------------------------
# Levels and checks
# ----------------------------------------------------------------------------
-include flow/irqd_slice/rules.mk
-include flow/irqd_slice/views.mk
-include flow/irqd/rules.mk
-include flow/irqd/power.mk
-include flow/irqd/checks.mk
-include flow/handoff.mk
-include flow/sram_views.mk

# ----------------------------------------------------------------------------
# Protocol models, run outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C proto BUILD=$(abspath $(BUILD))/model

# ----------------------------------------------------------------------------
# Project tests and the landing checks
# ----------------------------------------------------------------------------
.PHONY: ci test-model test-latency test-xprop

ci: sram-views
	python3 scripts/ci.py

test: test-model test-latency test-xprop

test-model:
	python3 -m pytest -q tests/model

test-latency:
	bash tests/latency/run.sh

test-xprop:
	bash tests/xprop/run.sh

# ----------------------------------------------------------------------------
# Scan and BIST on netlists, run outside CI
# ----------------------------------------------------------------------------
# Each takes its netlists from the build folder's final results by default.
# Give SLICE_NETLIST, TOP_NETLIST (Verilog) or SLICE_ODB, TOP_ODB (database)
# to run on another stage.
.PHONY: test-scan test-scan-slice test-scan-top test-scan-case test-bist test-bist-rtl test-bist-netlist \
        test-bist-case

SCAN_SLICE_ARGS = $(if $(SLICE_NETLIST),--slice-netlist $(SLICE_NETLIST)) $(if $(SLICE_ODB),--slice-odb $(SLICE_ODB))
SCAN_TOP_ARGS   = $(if $(TOP_NETLIST),--top-netlist $(TOP_NETLIST)) $(if $(TOP_ODB),--top-odb $(TOP_ODB))
BIST_FAULTS    ?= tests/cases/bist/faults.txt

test-scan: test-scan-slice test-scan-top test-scan-case

test-scan-slice:
	BUILD_DIR=$(BUILD)/scan/slice bash tests/scan/run.sh --level slice $(SCAN_SLICE_ARGS)

test-scan-top:
	BUILD_DIR=$(BUILD)/scan/top bash tests/scan/run.sh --level top $(SCAN_SLICE_ARGS) $(SCAN_TOP_ARGS)

test-bist: test-bist-rtl test-bist-netlist test-bist-case

test-bist-rtl:
	BUILD_DIR=$(BUILD)/bist/rtl bash tests/bist/run.sh
	BUILD_DIR=$(BUILD)/bist/rtl.faults bash tests/bist/run.sh --faults $(BIST_FAULTS) --start register \
	  --reuse $(BUILD)/bist/rtl

test-bist-netlist:
	BUILD_DIR=$(BUILD)/bist/netlist bash tests/bist/run.sh --final $(SCAN_SLICE_ARGS) $(SCAN_TOP_ARGS)
	BUILD_DIR=$(BUILD)/bist/netlist.faults bash tests/bist/run.sh --final $(SCAN_SLICE_ARGS) $(SCAN_TOP_ARGS) \
	  --faults $(BIST_FAULTS) --start register --reuse $(BUILD)/bist/netlist

# Bad inputs, which must fail: a slice netlist copy with one scan input tied
# low, and netlist runs of BIST that expect a wrong address or no failure
test-scan-case:
	BUILD_DIR=$(BUILD)/cases/scan bash tests/cases/scan/run.sh $(SCAN_SLICE_ARGS)

test-bist-case:
	BUILD_DIR=$(BUILD)/cases/bist bash tests/cases/bist/run.sh --faults $(BIST_FAULTS) --final $(SCAN_SLICE_ARGS) \
	  $(SCAN_TOP_ARGS) --reuse $(BUILD)/bist/netlist

# ----------------------------------------------------------------------------
# Full rebuild and sign-off of both levels, run outside CI
# ----------------------------------------------------------------------------
# The slice comes first, since the top's flow reads its views and the top's
# sign-off its sign-off report. `make -j3 signoff` runs the slice's sign-off
# beside the top's flow and the netlist tests beside the top's sign-off;
# each recipe's own make runs with -j1, so every flow stage still runs alone
# on the thread count pinned in its rules and repeats the serial run's result.
# Use make -k to go on to the top after a failing slice check.
SIGNOFF_JOBS ?= 6
.PHONY: signoff signoff-slice signoff-top signoff-scripts signoff-tests \
        signoff-slice-built signoff-top-built

signoff: signoff-slice signoff-top signoff-scripts signoff-tests

signoff-slice-built:
	$(MAKE) -j1 sram-views slice-views slice-clock slice-sram-paths

signoff-slice: signoff-slice-built
	signoff run signoff/irqd_slice.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/irqd_slice

signoff-top-built: signoff-slice-built
	$(MAKE) -j1 top-final top-sram-paths

signoff-top: signoff-slice signoff-top-built
	signoff run signoff/irqd.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/irqd

signoff-scripts: signoff-top
	$(MAKE) -j1 top-flat top-slice-drop

signoff-tests: signoff-top-built
	$(MAKE) -j1 test-slice-drop-case test-scan test-bist test-xprop test-latency
