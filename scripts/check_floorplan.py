#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : holds a placed level to its floorplan targets
# ============================================================================
import argparse
import fnmatch
import os
import re
import sys

# The odb module comes with openroad, which runs this file again.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])


# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
LEVELS = {
    "slice": {
        "utilization_pct": 54.0,
        "top_layer": "M6",
        "sides": {
            "north": ["main_clk", "main_rst_n", "update_*", "notify_*", "bist_*", "scan_*",
                      "test_mode"],
            "south": ["cluster_*"],
        },
        "chains": [("scan_in[%d]" % k, "scan_out[%d]" % k) for k in range(8)],
        "chain_limit": 1000,
    },
    "top": {
        "utilization_pct": None,
        "top_layer": "M7",
        "sides": {
            "north": ["wired_irq*", "msg_*", "ahb_*", "main_clk", "fabric_clk", "main_rst_n",
                      "fabric_rst_n"],
            "south": ["cluster*"],
            "west": ["test_*"],
        },
        "chains": [("test_scan_in[%d]" % k, "test_scan_out[%d]" % k) for k in range(32, 40)],
        "chain_limit": 1000,
        "keepout_um": 25.0,
        "channel_um": 12.0,
        "block": "irqd_slice",
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.misses = 0

    def line(self, name, ok, text):
        print("%-5s %-22s %s" % ("ok" if ok else "MISS", name, text))
        if not ok:
            self.misses += 1

    def note(self, name, text):
        print("%-5s %-22s %s" % ("note", name, text))


def settings(config):
    """Plain 'export NAME = value' lines of a config and the files it includes."""
    values = {}
    root = os.path.abspath(os.path.join(os.path.dirname(config), "..", ".."))
    for path in [config]:
        with open(path) as handle:
            for line in handle:
                include = re.match(r"\s*include\s+\$\(IRQD_ROOT\)/(\S+)", line)
                if include:
                    values.update(settings(os.path.join(root, include.group(1))))
                    continue
                match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2)
    return values


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(block, target, report, um):
    core = box_of(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += overlap(box_of(inst.getBBox()), core)
        elif not master.isFiller():
            cell_area += master.getWidth() * master.getHeight()
    free = core_area - macro_area
    share = 100.0 * cell_area / free
    text = "%.1f%% of %.0f um2 outside the macros (cells %.0f um2)" % (share, free / um ** 2,
                                                                        cell_area / um ** 2)
    if target is None:
        report.note("utilization", text)
    else:
        report.line("utilization", share <= target + 0.5, text + ", target %.0f%%" % target)


def pin_edge(inst, die, um):
    """Edge of the macro that every signal pin touches, or None."""
    box = box_of(inst.getBBox())
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        pin = box_of(iterm.getBBox())
        tolerance = um // 10
        found = [name for name, hit in (("west", pin[0] - box[0] <= tolerance),
                                         ("east", box[2] - pin[2] <= tolerance),
                                         ("south", pin[1] - box[1] <= tolerance),
                                         ("north", box[3] - pin[3] <= tolerance)) if hit]
        edges.add(tuple(found))
    sides = set.intersection(*[set(found) for found in edges]) if edges else set()
    return sides.pop() if len(sides) == 1 else None


def facing_share(inst, edge):
    """Share of the cells on the macro's signal nets that lie beyond its pin edge.

    Nets with more than 32 other pins (the clock, a reset) reach the whole
    level and say nothing about where the macro's logic lies.
    """
    box = box_of(inst.getBBox())
    beyond = 0
    total = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if len(net.getITerms()) > 33:
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell.getName() == inst.getName() or cell.getMaster().isBlock() or not cell.isPlaced():
                continue
            x, y = cell.getLocation()
            total += 1
            beyond += {"west": x < box[0], "east": x > box[2],
                       "south": y < box[1], "north": y > box[3]}[edge]
    return beyond, total


def check_macros(block, level, report, um):
    die = box_of(block.getDieArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in sorted(macros, key=lambda inst: inst.getName()):
        name = inst.getName()
        orient = inst.getOrient()
        report.line("macro orientation", orient in ("R0", "MY"),
                    "%s %s %s" % (name, inst.getMaster().getName(), orient))
        edge = pin_edge(inst, die, um)
        if edge is None:
            report.note("macro pin edge", "%s has pins on more than one edge" % name)
            continue
        beyond, total = facing_share(inst, edge)
        share = 100.0 * beyond / total if total else 0.0
        report.line("macro pin edge", total > 0 and share >= 50.0,
                    "%s pins face %s, %.0f%% of %d connected cells beyond them"
                    % (name, edge, share, total))

    block_name = level.get("block")
    if block_name:
        slices = sorted([inst for inst in macros if inst.getMaster().getName() == block_name],
                        key=lambda inst: inst.getBBox().xMin())
        orients = set(inst.getOrient() for inst in slices)
        report.line("block orientation", len(orients) <= 1, "%s: %s" % (block_name, sorted(orients)))
        for west, east in zip(slices, slices[1:]):
            width = (east.getBBox().xMin() - west.getBBox().xMax()) / um
            report.line("channel", 0 <= width <= level["channel_um"],
                        "%s to %s %.2f um, limit %.0f um" % (west.getName(), east.getName(), width,
                                                             level["channel_um"]))


def side_of(box, die, um):
    tolerance = um // 10
    if box[1] - die[1] <= tolerance:
        return "south"
    if die[3] - box[3] <= tolerance:
        return "north"
    if box[0] - die[0] <= tolerance:
        return "west"
    if die[2] - box[2] <= tolerance:
        return "east"
    return "inside"


def check_pins(block, level, top_layer, report, um):
    die = box_of(block.getDieArea())
    wrong = []
    layers = set()
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [side for side, patterns in level["sides"].items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        placed = [side_of(box_of(box), die, um) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        layers.update(box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes())
        count += 1
        if len(wanted) != 1 or not placed or any(side != wanted[0] for side in placed):
            wrong.append("%s on %s, wanted %s" % (name, ",".join(sorted(set(placed))) or "nothing",
                                                   ",".join(wanted) or "no side"))
    report.line("pin sides", not wrong, "%d pins, %d misplaced%s" % (count, len(wrong),
                ": " + "; ".join(wrong[:8]) if wrong else ""))
    high = sorted(layer for layer in layers if layer_index(layer) > layer_index(top_layer))
    report.line("pin layers", not high, "%s, top %s" % (",".join(sorted(layers)), top_layer))


def check_layers(block, values, top_layer, report):
    highest = values.get("MAX_ROUTING_LAYER", "")
    report.line("routing layers", highest != "" and layer_index(highest) <= layer_index(top_layer),
                "MAX_ROUTING_LAYER %s, MIN_ROUTING_LAYER %s, top %s"
                % (highest or "unset", values.get("MIN_ROUTING_LAYER", "unset"), top_layer))
    used = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None:
                used.add(layer.getName())
    high = sorted(layer for layer in used if layer_index(layer) > layer_index(top_layer))
    if used:
        report.line("signal wires", not high, "on %s" % ",".join(sorted(used)))
    else:
        report.note("signal wires", "not routed yet")


def check_keepout(block, size_um, report, um):
    die = box_of(block.getDieArea())
    size = int(size_um * um)
    corner = (die[2] - size, die[3] - size, die[2], die[3])
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlap(box_of(inst.getBBox()), corner) > 0]
    report.line("keep-out cells", not inside, "%d instances in the %.0f um corner%s"
                % (len(inside), size_um, ": " + ", ".join(inside[:5]) if inside else ""))
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if overlap(box_of(box), corner) == size * size:
            covered.add(box.getTechLayer().getName())
    missing = [layer for layer in LAYER_ORDER[:6] if layer not in covered]
    report.line("keep-out layers", not missing, "obstructions on %s, missing %s"
                % (",".join(sorted(covered)) or "none", ",".join(missing) or "none"))


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def chain_step(net, scan_out, seen):
    """From a net, through buffers and inverters, to the next SI pin or to the scan output."""
    nets = [net]
    visited = set()
    while nets:
        current = nets.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        if any(bterm.getName() == scan_out for bterm in current.getBTerms()):
            return "end", None
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getName() in seen:
                continue
            if iterm.getMTerm().getName() == "SI":
                return "flop", inst
            if is_repeater(inst):
                nets.extend(other.getNet() for other in inst.getITerms() if other.isOutputSignal())
    return "broken", None


def check_chains(block, level, report):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        report.note("scan chains", "%d scan flops, none stitched yet" % len(flops))
        return
    seen = set()
    for scan_in, scan_out in level["chains"]:
        bterm = block.findBTerm(scan_in)
        if bterm is None or bterm.getNet() is None:
            report.line("scan chain", False, "%s is missing or unconnected" % scan_in)
            continue
        net = bterm.getNet()
        length = 0
        while True:
            kind, flop = chain_step(net, scan_out, seen)
            if kind != "flop":
                break
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        report.line("scan chain", kind == "end" and length <= level["chain_limit"],
                    "%s to %s: %d flops%s" % (scan_in, scan_out, length,
                                              "" if kind == "end" else ", broken after the last"))
    loose = len(flops) - len(seen)
    report.line("scan coverage", loose == 0, "%d of %d scan flops in no chain" % (loose, len(flops)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    level = LEVELS[args.level]

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    values = settings(args.config)
    report = Report()

    check_utilization(block, level["utilization_pct"], report, um)
    check_macros(block, level, report, um)
    check_pins(block, level, level["top_layer"], report, um)
    check_layers(block, values, level["top_layer"], report)
    if "keepout_um" in level:
        check_keepout(block, level["keepout_um"], report, um)
    check_chains(block, level, report)

    print("%d misses" % report.misses)
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
