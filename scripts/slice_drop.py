#!/usr/bin/env python3
# ============================================================================
# slice_drop.py : top grid drop under one slice, with the slice's current
#                 spread over its supply pins or held at their middle
# ============================================================================
# Reads the segment list that sign-off's drop analysis writes for one supply
# (ir/NET.current.csv: both end points of every wire and via segment of the
# net's grid, with the current it carried) and its feed points
# (ir/NET.tcl, ::so::sources). It keeps the segments on M6 to M9 inside one
# slice's outline and a margin around it, gives each segment the resistance
# of its layer and width (the kit's sheet resistance as sign-off uses it) and
# solves the network with the feed points at the supply, for two ways of
# putting the slice's current on its M6 supply pins:
#
#   middle  each pin takes its share at the node nearest the slice's middle,
#           which is where sign-off's analysis puts it (the current in the
#           segment list runs outward from there along every pin);
#   spread  each pin takes its share spread over its nodes, in proportion to
#           the length of pin that each node stands for, which is how the
#           slice's own M5 straps (5.4 um apart) feed it.
#
# Only the slice's own current is put on the network: the top's cells draw
# 0.08 W/mm2 against the slice's 1.86, and the grid below M6 and outside the
# margin is left out, which can only raise the figure. The middle case is a
# check on the model against sign-off's own figure at the slice's point.
#
# The slice's power, the supply and the slices' points are sign-off's own
# (NET.tcl, NET.voltage.csv). The check passes when every other point of the
# top, as sign-off solved it, and every slice with its current spread lie
# within the limit.
#
# Usage: slice_drop.py IR_FOLDER NET --size WIDTH HEIGHT --limit PERCENT

import argparse
import math
import re
import sys

LAYERS = ("M6", "M7", "M8", "M9")
# Sheet resistance (ohm per square) and cut resistance (ohm) as sign-off sets
# them on the database (ir/NET.tcl, ::so::ohms)
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
# Strap widths (um): the slice's M6 pins and the top's M6 straps (pdn.tcl)
WIDTH = {"M6": 0.288, "M7": 0.544, "M8": 1.6, "M9": 1.6}
# Via arrays of the grid (pdn.tcl): cuts and cut resistance
VIA = {("M6", "M7"): 8.2 / 28, ("M7", "M8"): 8.2 / 80, ("M8", "M9"): 6.3 / 196}
MARGIN = 54.0


def fail(message):
    print("slice_drop: %s" % message)
    print("slice_drop: FAIL")
    sys.exit(1)


def read_sources(path):
    text = open(path).read()
    match = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not match:
        fail("no ::so::sources in %s" % path)
    boxes = [tuple(int(value) / 1000 for value in box)
             for box in re.findall(r'"(\d+)" "(\d+)" "(\d+)" "(\d+)"', match.group(1))]
    if not boxes:
        fail("no feed boxes in %s" % path)
    return boxes


def read_segments(path, regions):
    segments = {name: [] for name in regions}
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current":
            fail("%s: unknown header %r" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                fail("%s line %d not understood" % (path, number))
            layer0, layer1 = fields[0], fields[3]
            if layer0 not in LAYERS or layer1 not in LAYERS:
                continue
            ax, ay, bx, by = float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5])
            for name, (x0, y0, x1, y1) in regions.items():
                if x0 <= ax <= x1 and x0 <= bx <= x1 and y0 <= ay <= y1 and y0 <= by <= y1:
                    segments[name].append(((layer0, ax, ay), (layer1, bx, by)))
    for name, found in segments.items():
        if not found:
            fail("no M6 to M9 segments round %s" % name)
    return segments


def resistance(a, b):
    if a[0] == b[0]:
        length = abs(a[1] - b[1]) + abs(a[2] - b[2])
        if length == 0:
            return None
        return SHEET[a[0]] * length / WIDTH[a[0]]
    pair = tuple(sorted((a[0], b[0])))
    if pair not in VIA:
        fail("via between %s and %s not modelled" % pair)
    return VIA[pair]


def solve(nodes, edges, fixed, current):
    """Conjugate gradients with a diagonal preconditioner on the free nodes."""
    index = {node: number for number, node in enumerate(nodes)}
    count = len(nodes)
    neighbours = [[] for _ in range(count)]
    diagonal = [0.0] * count
    for (a, b), conductance in edges.items():
        i, j = index[a], index[b]
        diagonal[i] += conductance
        diagonal[j] += conductance
        if a not in fixed and b not in fixed:
            neighbours[i].append((j, conductance))
            neighbours[j].append((i, conductance))
    free = [node not in fixed for node in nodes]
    rhs = [current.get(node, 0.0) if free[number] else 0.0 for number, node in enumerate(nodes)]

    def apply(vector):
        out = [0.0] * count
        for i in range(count):
            if not free[i]:
                continue
            total = diagonal[i] * vector[i]
            for j, conductance in neighbours[i]:
                total -= conductance * vector[j]
            out[i] = total
        return out

    x = [0.0] * count
    r = rhs[:]
    z = [r[i] / diagonal[i] if free[i] and diagonal[i] else 0.0 for i in range(count)]
    p = z[:]
    rz = sum(r[i] * z[i] for i in range(count))
    norm = math.sqrt(sum(value * value for value in rhs))
    for iteration in range(20000):
        q = apply(p)
        alpha = rz / sum(p[i] * q[i] for i in range(count))
        for i in range(count):
            x[i] += alpha * p[i]
            r[i] -= alpha * q[i]
        residual = math.sqrt(sum(value * value for value in r))
        if residual <= 1e-9 * norm:
            return {node: x[index[node]] for node in nodes}, iteration + 1
        z = [r[i] / diagonal[i] if free[i] and diagonal[i] else 0.0 for i in range(count)]
        rz_next = sum(r[i] * z[i] for i in range(count))
        beta = rz_next / rz
        rz = rz_next
        p = [z[i] + beta * p[i] for i in range(count)]
    fail("solver did not converge (residual %.3g of %.3g)" % (residual, norm))


def read_program(path):
    text = open(path).read()
    values = {}
    for name in ("net", "volts"):
        match = re.search(r'^set ::so::%s "([^"]*)"' % name, text, re.M)
        if not match:
            fail("no ::so::%s in %s" % (name, path))
        values[name] = match.group(1)
    match = re.search(r"^set ::so::watts (.*)$", text, re.M)
    if not match:
        fail("no ::so::watts in %s" % path)
    watts = dict(re.findall(r'"(u_slice\d+)" "([0-9.eE+-]+)"', match.group(1)))
    if not watts:
        fail("no slice power in ::so::watts of %s" % path)
    return values["net"], float(values["volts"]), {name: float(value) for name, value in watts.items()}


def read_points(path, slices, volts):
    """Slice points and the worst point of every other instance."""
    centres = {}
    others = []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail("%s: unknown header %r" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail("%s line %d not understood" % (path, number))
            if fields[0] in slices:
                centres[fields[0]] = (float(fields[3]), float(fields[4]), float(fields[5]))
            else:
                others.append((float(fields[5]), fields[0], float(fields[3]), float(fields[4])))
    missing = sorted(set(slices) - set(centres))
    if missing:
        fail("%s has no point for %s" % (path, ", ".join(missing)))
    if not others:
        fail("%s has no instance besides the slices" % path)
    ground = sorted(value[0] for value in others)[len(others) // 2] < volts / 2
    drop = (lambda value: value) if ground else (lambda value: volts - value)
    worst = max(others, key=lambda value: drop(value[0]))
    return centres, drop, (drop(worst[0]), worst[1], worst[2], worst[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="sign-off run's ir folder")
    parser.add_argument("net")
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="slice outline in um")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    arguments = parser.parse_args()

    net, volts, watts = read_program("%s/%s.tcl" % (arguments.ir, arguments.net))
    if net != arguments.net:
        fail("%s/%s.tcl analyses %s" % (arguments.ir, arguments.net, net))
    centres, drop, worst_other = read_points("%s/%s.voltage.csv" % (arguments.ir, net), watts, volts)
    sources = read_sources("%s/%s.tcl" % (arguments.ir, net))
    width, height = arguments.size

    outlines = {}
    for name, (x, y, _) in centres.items():
        outlines[name] = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
    regions = {name: (x0 - MARGIN, y0 - MARGIN, x1 + MARGIN, y1 + MARGIN)
               for name, (x0, y0, x1, y1) in outlines.items()}
    segments = read_segments("%s/%s.current.csv" % (arguments.ir, net), regions)

    limit_volts = arguments.limit / 100 * volts
    failures = 0
    print("slice_drop: %s at %.3f V, limit %.2f%% (%.2f mV); margin %.0f um round each slice"
          % (net, volts, arguments.limit, limit_volts * 1000, MARGIN))
    print("slice_drop: %s worst point off the slices, as sign-off solved it: %.2f mV (%.2f%%) at %s (%.2f, %.2f)"
          % (net, worst_other[0] * 1000, 100 * worst_other[0] / volts, *worst_other[1:]))
    if worst_other[0] > limit_volts:
        failures += 1
    for name in sorted(outlines):
        x0, y0, x1, y1 = outlines[name]
        amps = watts[name] / volts
        result = model(segments[name], sources, (x0, y0, x1, y1), amps)
        signoff_drop = drop(centres[name][2])
        print("slice_drop: %s %s: %.2f mW, %.2f mA; %d nodes, %d segments, %d feed nodes, %d pins"
              % (net, name, watts[name] * 1000, amps * 1000, *result["sizes"]))
        print("slice_drop: %s %s: sign-off's point %.2f mV (%.2f%%); current at the pins' middle %.2f mV (%.2f%%); "
              "current spread along the pins %.2f mV (%.2f%%)"
              % (net, name, signoff_drop * 1000, 100 * signoff_drop / volts,
                 result["middle"] * 1000, 100 * result["middle"] / volts,
                 result["spread"] * 1000, 100 * result["spread"] / volts))
        if result["spread"] > limit_volts:
            failures += 1
    print("slice_drop: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def model(segments, sources, outline, amps):
    sx0, sy0, sx1, sy1 = outline
    edges = {}
    nodes = set()
    for a, b in segments:
        value = resistance(a, b)
        if value is None:
            continue
        key = (a, b) if a < b else (b, a)
        edges[key] = edges.get(key, 0.0) + 1.0 / value
        nodes.update(key)
    nodes = sorted(nodes)
    fixed = {node for node in nodes if node[0] == "M9" and any(
        bx0 <= node[1] <= bx1 and by0 <= node[2] <= by1 for bx0, by0, bx1, by1 in sources)}
    if not fixed:
        fail("no feed point within the margin of the slice at %s" % (outline,))

    # The slice's supply pins: M6 nodes inside its outline, one pin per row
    pins = {}
    for node in nodes:
        if node[0] == "M6" and sx0 < node[1] < sx1 and sy0 < node[2] < sy1:
            pins.setdefault(node[2], []).append(node)
    if not pins:
        fail("no M6 pin nodes inside the slice at %s" % (outline,))
    middle_x = (sx0 + sx1) / 2
    share = amps / len(pins)

    cases = {"middle": {min(row, key=lambda node: abs(node[1] - middle_x)): share for row in pins.values()}}
    spread = {}
    for row in pins.values():
        row = sorted(row, key=lambda node: node[1])
        xs = [node[1] for node in row]
        # Each node stands for the pin from halfway to its left neighbour to
        # halfway to its right one, the pin's ends taken at the outline
        bounds = [sx0] + [(xs[i] + xs[i + 1]) / 2 for i in range(len(xs) - 1)] + [sx1]
        for i, node in enumerate(row):
            spread[node] = spread.get(node, 0.0) + share * (bounds[i + 1] - bounds[i]) / (sx1 - sx0)
    cases["spread"] = spread

    result = {"sizes": (len(nodes), len(edges), len(fixed), len(pins))}
    for name, current in cases.items():
        if abs(sum(current.values()) - amps) > 1e-9:
            fail("%s case puts %.6f A on the pins, not %.6f" % (name, sum(current.values()), amps))
        voltages, _ = solve(nodes, edges, fixed, current)
        result[name] = max(voltages[node] for node in current)
    return result


if __name__ == "__main__":
    sys.exit(main())
