# ============================================================================
# power.mk : bump sites, feed points and drop map of irqd
# ============================================================================

.PHONY: top-power-sources top-power-sources-check top-drop-map

POWER_TOML ?= signoff/irqd.toml

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Rewrite the generated power.sources block after a change of the outline,
# the grid or the bump map
top-power-sources:
	python3 flow/irqd/power_sources.py --write $(POWER_TOML)

top-power-sources-check:
	python3 flow/irqd/power_sources.py --check $(POWER_TOML)

# ----------------------------------------------------------------------------
# Drop map from a sign-off run
# ----------------------------------------------------------------------------
DROP_NET    ?= VSS
DROP_IR     ?= $(abspath $(BUILD))/signoff/irqd/ir
DROP_SUPPLY  = $(if $(filter VDD,$(DROP_NET)),0.7,0)

top-drop-map:
	python3 flow/irqd/drop_map.py $(DROP_IR)/$(DROP_NET).voltage.csv \
	  $(abspath $(BUILD))/irqd/irqd_$(DROP_NET)_drop.png $(DROP_SUPPLY)
