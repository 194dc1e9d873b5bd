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
-include flow/irqd/rules.mk

# ----------------------------------------------------------------------------
# Protocol models, run outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C proto BUILD=$(abspath $(BUILD))/model
