#!/usr/bin/env python3
# ============================================================================
# model_tolerance.py : flat less model timing, by slice port group
# ============================================================================

import argparse
import os
import re
import sys

HEADER = ["slice", "port", "direction", "loads", "setup", "hold", "late", "early", "slew"]
FIGURES = ["setup", "hold", "late", "early", "slew"]
PREFIXES = ["update_", "notify_", "bist_", "scan_", "cluster_rx_", "cluster_tx_"]
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SIGNOFF_MATCH_PS = 0.5


def group_of(port):
    name = re.sub(r"\[\d+\]$", "", port)
    for prefix in PREFIXES:
        if name.startswith(prefix):
            return prefix + "*"
    return name


def read_table(path, header, problems):
    if not os.path.isfile(path):
        problems.append("missing %s" % path)
        return []
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not lines or lines[0] != header:
        problems.append("%s does not start with the columns %s" % (path, " ".join(header)))
        return []
    rows = [dict(zip(header, line)) for line in lines[1:]]
    if any(len(line) != len(header) for line in lines[1:]):
        problems.append("%s has rows of the wrong width" % path)
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def stats(values):
    if not values:
        return ("..", "..", "..")
    return tuple("%+.1f" % value for value in (min(values), sum(values) / len(values), max(values)))


# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
def compare(out, corner, problems):
    if not os.path.isdir(os.path.join(out, corner)):
        problems.append("missing %s" % os.path.join(out, corner))
        return []

    # Pins by session
    sessions = {}
    for session in ("model", "flat"):
        rows = read_table(os.path.join(out, corner, session, "pins.tsv"), HEADER, problems)
        pins = {}
        for row in rows:
            key = (row["slice"], row["port"])
            if key in pins:
                problems.append("%s %s: %s/%s listed twice" % (corner, session, *key))
            pins[key] = row
        if not pins:
            problems.append("%s %s: no pins" % (corner, session))
        sessions[session] = pins
    model, flat = sessions["model"], sessions["flat"]

    # Same pins in both sessions
    for key in sorted(set(model) ^ set(flat)):
        side = "model" if key in model else "flat"
        problems.append("%s: %s/%s found in the %s session only" % (corner, key[0], key[1], side))

    # Budget references
    references = {}
    for session in ("model", "flat"):
        for row in read_table(os.path.join(out, corner, session, "references.tsv"),
                              ["clock", "reference", "mean"], problems):
            references.setdefault(row["clock"], {})[session] = (row["reference"], number(row["mean"]))
    notes = []
    for clock, pair in sorted(references.items()):
        if len(pair) != 2:
            problems.append("%s: %s budget reference in one session only" % (corner, clock))
            continue
        (model_pin, model_mean), (flat_pin, flat_mean) = pair["model"], pair["flat"]
        if model_pin != flat_pin:
            problems.append("%s: %s budgets count from %s in the model session and from %s flat"
                            % (corner, clock, model_pin, flat_pin))
        notes.append("%s budget from %s (model) and %s (flat), top mean %.1f and %.1f ps"
                     % (clock, model_pin, flat_pin, model_mean, flat_mean))

    # Differences by pin
    groups = {}
    lines = ["\t".join(["slice", "port", "direction", "group"] +
                       ["%s_%s" % (figure, side) for figure in FIGURES for side in ("model", "flat", "difference")])]
    for key in sorted(set(model) & set(flat)):
        pair = (model[key], flat[key])
        if pair[0]["direction"] != pair[1]["direction"]:
            problems.append("%s: %s/%s is %s in the model and %s flat"
                            % (corner, *key, pair[0]["direction"], pair[1]["direction"]))
            continue
        direction = pair[0]["direction"]
        group = groups.setdefault((group_of(key[1]), direction),
                                  {"pins": 0, "untimed": 0, "slews": ([], []),
                                   **{figure: [] for figure in FIGURES}})
        group["pins"] += 1
        fields = [key[0], key[1], direction, group_of(key[1])]
        timed = False
        for figure in FIGURES:
            values = [number(row[figure]) for row in pair]
            marks = [row[figure] for row in pair]
            if values[0] is not None and values[1] is not None:
                difference = values[1] - values[0]
                fields += [marks[0], marks[1], "%.2f" % difference]
                if figure == "slew":
                    group["slews"][0].append(values[0])
                    group["slews"][1].append(values[1])
                    continue
                group[figure].append(difference)
                timed = True
            elif marks[0] == marks[1] or figure == "slew":
                # An unused slice input is still a load in the model session
                fields += [marks[0], marks[1], marks[0] if marks[0] == marks[1] else ".."]
            else:
                problems.append("%s: %s/%s %s is %s in the model session and %s flat"
                                % (corner, *key, figure, marks[0], marks[1]))
                fields += [marks[0], marks[1], "?"]
        if not timed:
            group["untimed"] += 1
        lines.append("\t".join(fields))

    with open(os.path.join(out, corner, "difference.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Table by port group
    row_format = "%-14s %-6s %5s %7s  %-21s %-21s %-21s %-21s %-13s"
    table = ["Corner %s, func mode: flat less model (ps), min mean max over the pins" % corner, "",
             row_format % ("Group", "Dir", "Pins", "Untimed", "Setup slack", "Hold slack",
                           "Late arrival", "Early arrival", "Slew max")]
    order = [group_of(prefix) for prefix in PREFIXES] + ["test_mode", "main_rst_n", "main_clk"]
    ranked = sorted(groups, key=lambda item: (order.index(item[0]) if item[0] in order else len(order),
                                              item[0], item[1] != "input"))
    for name, direction in ranked:
        group = groups[(name, direction)]
        table.append(row_format % (name, direction, group["pins"], group["untimed"],
                                   *(" ".join("%6s" % value for value in stats(group[figure]))
                                     for figure in FIGURES[:4]),
                                   " ".join("%6s" % ("%.0f" % max(side) if side else "..")
                                            for side in group["slews"])))
    table += [""] + notes + [""]
    return table


# ----------------------------------------------------------------------------
# Model session against the top's sign-off
# ----------------------------------------------------------------------------
# A sign-off run folder keeps each endpoint's slack (timing/func/SS/sta.tsv,
# in ns), so the model session must read the same slack at every timed slice
# input. A flow build folder has no such file and is not compared.
def against_signoff(top, out, corner, problems):
    path = os.path.join(top, "timing", "func", KIT_CORNERS[corner], "sta.tsv")
    if not os.path.isfile(path):
        return "%s: no sign-off timing in %s, so the model session was not compared with it" % (corner, top)
    signoff = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or not fields[5].startswith("u_slice"):
                continue
            key = (fields[5], "setup" if fields[1] == "max" else "hold")
            signoff[key] = min(signoff.get(key, float("inf")), 1000.0 * float(fields[4]))

    # Slice inputs
    compared = 0
    worst = 0.0
    for row in read_table(os.path.join(out, corner, "model", "pins.tsv"), HEADER, problems):
        if row["direction"] != "input" or row["port"] == "main_clk":
            continue
        pin = "%s/%s" % (row["slice"], row["port"])
        for figure in ("setup", "hold"):
            value = number(row[figure])
            if (value is None) != ((pin, figure) not in signoff):
                problems.append("%s: %s %s is timed in one of model session and sign-off only" % (corner, pin, figure))
                continue
            if value is None:
                continue
            compared += 1
            difference = value - signoff[(pin, figure)]
            worst = difference if abs(difference) > abs(worst) else worst
            if abs(difference) > SIGNOFF_MATCH_PS:
                problems.append("%s: %s %s slack %.2f ps in the model session, %.2f ps at sign-off"
                                % (corner, pin, figure, value, signoff[(pin, figure)]))
    return "%s: model session against sign-off at %d slice input checks, at most %+.2f ps apart" % (
        corner, compared, worst)


# ----------------------------------------------------------------------------
# All corners
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--top", help="the top's sign-off run folder")
    args = parser.parse_args()

    # Tables and checks
    problems = []
    report = []
    for corner in args.corners:
        report += compare(args.out, corner, problems)
    if args.top:
        report += [against_signoff(args.top, args.out, corner, problems) for corner in args.corners] + [""]
    report.append("Slack is the worst through the pin, setup and hold, with CRPR off. Arrivals are at the "
                  "loads past an output pin, or past the clock pin inside the slice, latest and earliest "
                  "of rise and fall. The model is optimistic where a slack difference is negative, a late "
                  "arrival difference positive or an early arrival difference negative. Untimed pins have "
                  "no figure in either session. Slew max is the worst at the same loads, model session "
                  "then flat.")

    # Report and verdict
    with open(os.path.join(args.out, "tolerance.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    for problem in problems[:40]:
        print("model_tolerance: %s" % problem)
    if len(problems) > 40:
        print("model_tolerance: %d more problems" % (len(problems) - 40))
    if problems:
        print("model_tolerance: FAIL, %d problems" % len(problems))
        sys.exit(1)
    print("model_tolerance: ok, %s compared" % " ".join(args.corners))


if __name__ == "__main__":
    main()
