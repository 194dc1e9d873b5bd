#!/usr/bin/env python3
# ============================================================================
# outline.py : die and core of irqd from the slice outline
# ============================================================================
# Prints DIE_AREA or CORE_AREA (um) for the slice LEF given.

import math
import re
import sys

MARGIN = 0.54
TEST_STRIP = 20.0
CHANNEL = 10.0
SITE = 0.054
ROW = 0.27
MACRO_GRID_X = 0.432
RATIO = 2.2


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def slice_size(lef):
    with open(lef) as handle:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.M)
    if not match:
        sys.exit("outline: no SIZE in %s" % lef)
    return float(match.group(1)), float(match.group(2))


def outline(lef):
    width, _ = slice_size(lef)

    # Slice row from the test strip to the east core edge
    first = snap_up(MARGIN + TEST_STRIP, MACRO_GRID_X)
    pitch = snap_up(width + CHANNEL, MACRO_GRID_X)
    core_east = first + 3 * pitch + width
    core_east = snap_up(core_east - MARGIN, SITE) + MARGIN
    die_width = core_east + MARGIN

    # Height from the aspect ratio, whole rows
    die_height = round(die_width / RATIO / ROW) * ROW
    return die_width, die_height


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[2] not in ("die", "core"):
        sys.exit("usage: outline.py SLICE_LEF die|core")
    die_width, die_height = outline(sys.argv[1])
    if sys.argv[2] == "die":
        print("0 0 %.3f %.3f" % (die_width, die_height))
    else:
        print("%.3f %.3f %.3f %.3f" % (MARGIN, MARGIN, die_width - MARGIN, die_height - MARGIN))
