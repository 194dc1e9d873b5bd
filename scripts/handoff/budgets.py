#!/usr/bin/env python3
# ============================================================================
# budgets.py : port budget table from resolved SDC files
# ============================================================================

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                    help="an SDC written by write_sdc, one per mode")
parser.add_argument("--out", required=True)
args = parser.parse_args()

PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
DRIVER = re.compile(r"-lib_cell (\S+)")
LOAD = re.compile(r"-pin_load (\S+)")
FROM = re.compile(r"-from (.*?)(?: -to |$)")

# Lines that carry no port budget
OTHER = ("#", "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
         "set_propagated_clock", "set_case_analysis", "set_timing_derate", "set_min_delay", "set_multicycle_path",
         "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_clock_groups", "set_clock_latency")

rows = {}


def row(mode, port):
    return rows.setdefault((port, mode), {"port": port, "mode": mode})


def ports_of(line, number):
    found = PORTS.findall(line)
    if not found:
        sys.exit(f"FAIL: no port in line {number}: {line}")
    return found[-1].split()


for item in args.sdc:
    mode, _, path = item.partition("=")
    if not path:
        sys.exit(f"FAIL: --sdc wants MODE=FILE, got {item}")
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    # write_sdc breaks long commands with a backslash
    lines = text.replace("\\\n", " ").splitlines()
    if not any(line.startswith("create_clock") for line in lines):
        sys.exit(f"FAIL: {path} has no clock")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        words = line.split()
        command = words[0]
        if command in ("set_input_delay", "set_output_delay"):
            side = "min" if "-min" in words else "max" if "-max" in words else None
            clock = CLOCK.search(line)
            if side is None or clock is None:
                sys.exit(f"FAIL: unparsed delay in {path} line {number}: {line}")
            direction = "input" if command == "set_input_delay" else "output"
            reference = REFERENCE.search(line)
            for port in ports_of(line, number):
                entry = row(mode, port)
                entry["direction"] = direction
                entry["clock"] = clock.group(1)
                entry[side + "_ps"] = float(words[1])
                entry["reference"] = reference.group(1) if reference else "clock edge"
        elif command == "set_driving_cell":
            driver = DRIVER.search(line)
            if driver is None:
                sys.exit(f"FAIL: unparsed driver in {path} line {number}: {line}")
            for port in ports_of(line, number):
                row(mode, port)["driver"] = driver.group(1)
        elif command == "set_load":
            load = LOAD.search(line)
            if load is None:
                sys.exit(f"FAIL: unparsed load in {path} line {number}: {line}")
            for port in ports_of(line, number):
                row(mode, port)["load_ff"] = float(load.group(1))
        elif command in ("set_max_delay", "set_false_path"):
            start = FROM.search(line)
            ports = [name for group in PORTS.findall(start.group(1)) for name in group.split()] if start else []
            for port in ports:
                if command == "set_false_path" and "-hold" in words:
                    row(mode, port)["hold"] = "not timed"
                elif command == "set_max_delay":
                    row(mode, port)["max_delay_ps"] = float(words[-1])
                else:
                    sys.exit(f"FAIL: unparsed exception in {path} line {number}: {line[:200]}")
        elif command.startswith(OTHER):
            pass
        else:
            sys.exit(f"FAIL: unparsed line in {path} line {number}: {line}")

if not rows:
    sys.exit("FAIL: no port budget found")

columns = ["port", "mode", "direction", "clock", "min_ps", "max_ps", "max_delay_ps", "hold", "reference", "driver",
           "load_ff"]
with open(args.out, "w", newline="") as table:
    writer = csv.DictWriter(table, columns, restval="")
    writer.writeheader()
    for key in sorted(rows):
        writer.writerow(rows[key])
print(f"{args.out}: {len(rows)} rows")
