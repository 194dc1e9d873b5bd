#!/usr/bin/env python3
# ============================================================================
# sram_views.py : kit SRAM Liberty with the power removed
# ============================================================================
# The kit's fakeram Liberty carries one placeholder power for every size. The
# specification's estimate stands for each SRAM's whole power ([power.macro_mw]
# in the limits), so sign-off reads these copies: timing as the kit gives it,
# with every internal_power and leakage_power group and cell_leakage_power
# taken out. They are written at build time and never committed.

import argparse
import pathlib
import re
import sys

GROUP = re.compile(r"^\s*(internal_power|leakage_power)\s*\(")
ATTRIBUTE = re.compile(r"^\s*cell_leakage_power\s*:")


def strip_power(lines):
    kept = []
    depth = 0
    for line in lines:
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        if GROUP.match(line):
            depth = line.count("{") - line.count("}")
            if depth <= 0:
                raise ValueError(f"power group opens without a brace on its line: {line.strip()}")
            continue
        if ATTRIBUTE.match(line):
            continue
        kept.append(line)
    if depth:
        raise ValueError("file ends inside a power group")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.macros:
        source = pathlib.Path(args.kit) / f"{name}.lib"
        if not source.is_file():
            print(f"sram_views: missing {source}")
            return 1
        lines = source.read_text().splitlines(keepends=True)
        try:
            kept = strip_power(lines)
        except ValueError as error:
            print(f"sram_views: {source}: {error}")
            return 1
        (out / f"{name}.lib").write_text("".join(kept))
        print(f"sram_views: {name}: {len(lines) - len(kept)} of {len(lines)} lines removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
