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

# ----------------------------------------------------------------------------
# Drop under the slices with their current spread along their pins
# ----------------------------------------------------------------------------
# Sign-off's drop analysis puts each slice's power at the middle of each of
# its supply pins. scripts/slice_drop.py solves the same grid segments round
# each slice with that current spread along the pins, as the slice draws it,
# and reads every other point of the top as sign-off solved it. Sign-off
# judges the drop itself; this gives the figure under the slices that it
# does not show.
SLICE_DROP_IR   ?= $(abspath $(BUILD))/signoff/irqd/ir
SLICE_DROP_SIZE  = 170.64 90.18
SLICE_DROP_LIMIT = 2.0

.PHONY: top-slice-drop test-slice-drop-case
top-slice-drop:
	python3 scripts/slice_drop.py $(SLICE_DROP_IR) VDD --size $(SLICE_DROP_SIZE) --limit $(SLICE_DROP_LIMIT)
	python3 scripts/slice_drop.py $(SLICE_DROP_IR) VSS --size $(SLICE_DROP_SIZE) --limit $(SLICE_DROP_LIMIT)

# The check on a small grid: a light slice passes and a heavy one fails
test-slice-drop-case:
	bash tests/cases/slice_drop/run.sh
