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

# ----------------------------------------------------------------------------
# Protocol models, run outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C proto BUILD=$(abspath $(BUILD))/model

# ----------------------------------------------------------------------------
# Project tests and the landing checks
# ----------------------------------------------------------------------------
.PHONY: ci test-model test-latency test-xprop

ci:
	python3 scripts/ci.py

test: test-model test-latency test-xprop

test-model:
	python3 -m pytest -q tests/model

test-latency:
	bash tests/latency/run.sh

test-xprop:
	bash tests/xprop/run.sh
