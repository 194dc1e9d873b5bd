#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cells per unit of a hierarchical Yosys netlist
# ============================================================================

import argparse
import json
import sys
from functools import lru_cache

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="Yosys JSON netlist with the hierarchy kept")
parser.add_argument("top")
parser.add_argument("--black-box", action="append", default=[],
                    help="module left out of the count (SRAM, hardened block)")
args = parser.parse_args()

modules = json.load(open(args.netlist))["modules"]
if args.top not in modules:
    sys.exit(f"FAIL: {args.top} is not in {args.netlist}")


def is_design(kind):
    return kind in modules and "liberty_cell" not in modules[kind]["attributes"]


@lru_cache(maxsize=None)
def cells(module):
    total = 0
    for cell in modules[module]["cells"].values():
        kind = cell["type"]
        if kind.startswith("$"):
            sys.exit(f"FAIL: unmapped cell {kind} in {module}")
        if kind in args.black_box:
            continue
        if kind not in modules:
            sys.exit(f"FAIL: cell {kind} in {module} is neither a module nor a library cell")
        total += cells(kind) if is_design(kind) else 1
    return total


# Units of the top, copies of one module counted together, then the top's own cells
units = {}
own = 0
for name, cell in modules[args.top]["cells"].items():
    kind = cell["type"]
    if kind in args.black_box:
        continue
    if is_design(kind):
        base = kind.split("$")[0]
        count, copies, names = units.get(base, (0, 0, []))
        units[base] = (count + cells(kind), copies + 1, names + [name])
    else:
        own += 1

print(f"{'module':32s} {'copies':>6s} {'cells':>8s}  instance")
for base, (count, copies, names) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{base:32s} {copies:6d} {count:8d}  {sorted(names)[0]}")
print(f"{'cells of ' + args.top + ' itself':32s} {'':6s} {own:8d}")
print(f"{'total':32s} {'':6s} {cells(args.top):8d}")
