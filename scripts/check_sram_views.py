#!/usr/bin/env python3
# ============================================================================
# check_sram_views.py : power-free SRAM views against the kit's
# ============================================================================
# A view passes when it holds no power group or leakage figure, and when the
# kit's file, less the lines of those groups, equals it line for line.

import argparse
import pathlib
import re
import sys

POWER_GROUPS = {"internal_power", "leakage_power"}
POWER_ATTRIBUTES = {"cell_leakage_power"}
OPENING = re.compile(r"^\s*(\w+)\s*\(.*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:")


def power_lines(lines):
    """Index of every line inside a power group or holding a leakage figure."""
    marked = set()
    stack = []
    for number, line in enumerate(lines):
        opening = OPENING.match(line)
        attribute = ATTRIBUTE.match(line)
        if line.count("{") > (1 if opening else 0):
            raise ValueError(f"line {number + 1}: unparsed brace: {line.strip()}")
        if opening:
            stack.append(opening.group(1))
        if any(name in POWER_GROUPS for name in stack):
            marked.add(number)
        elif attribute and attribute.group(1) in POWER_ATTRIBUTES:
            marked.add(number)
        for _ in range(line.count("}")):
            if not stack:
                raise ValueError(f"line {number + 1}: closing brace with no group open")
            stack.pop()
    if stack:
        raise ValueError(f"groups left open at the end: {' '.join(stack)}")
    return marked


def check(kit_file, view_file):
    problems = []
    kit = kit_file.read_text().splitlines()
    view = view_file.read_text().splitlines()

    left = sorted(power_lines(view))
    for number in left[:5]:
        problems.append(f"{view_file}:{number + 1}: power kept: {view[number].strip()}")
    if len(left) > 5:
        problems.append(f"{view_file}: {len(left) - 5} more power lines")

    removable = power_lines(kit)
    expected = [line for number, line in enumerate(kit) if number not in removable]
    for number, (wanted, found) in enumerate(zip(expected, view)):
        if wanted != found:
            problems.append(f"{view_file}:{number + 1}: differs from the kit's timing: "
                            f"{found.strip()!r}, kit {wanted.strip()!r}")
            break
    if len(expected) != len(view):
        problems.append(f"{view_file}: {len(view)} lines, the kit's less its power {len(expected)}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--views", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    failed = 0
    for name in args.macros:
        kit_file = pathlib.Path(args.kit) / f"{name}.lib"
        view_file = pathlib.Path(args.views) / f"{name}.lib"
        try:
            problems = check(kit_file, view_file)
        except (OSError, ValueError) as error:
            problems = [str(error)]
        if problems:
            failed += 1
            print(f"check_sram_views: FAIL {name}")
            for problem in problems:
                print(f"    {problem}")
        else:
            print(f"check_sram_views: pass {name}: timing as the kit's, no power")
    print(f"check_sram_views: {'FAIL' if failed else 'PASS'}, {failed} of {len(args.macros)} views fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
