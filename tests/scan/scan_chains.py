#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : traces scan chains through a netlist
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, library_ports, read_modules  # noqa: E402

FLOP_LIMIT = 1000
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC|SDFL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


class Design:
    """Connectivity of one flat module, with hardened blocks as leaves."""

    def __init__(self, module, library, blocks):
        self.module = module
        self.instances = {instance.name: instance for instance in module.instances}
        self.parent = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if source not in ("0", "1", "x"):
                    self.union(target, source)

        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for bit, direction in module.port_bits():
            if direction == "input":
                self.drivers[self.find(bit)].append(("port", bit))
            else:
                self.loads[self.find(bit)].append(("port", bit))

        self.library = library
        self.blocks = blocks
        missing = set()
        for instance in module.instances:
            pins = self.pins_of(instance.cell)
            if pins is None:
                missing.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise ChainError(f"{instance.name}: {instance.cell} has no pin {pin}")
                direction, width = pins[pin]
                if len(bits) != width:
                    raise ChainError(f"{instance.name}.{pin}: {len(bits)} bits for a {width}-bit pin")
                for position, net in enumerate(bits):
                    if net in ("0", "1", "x"):
                        continue
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if direction == "output":
                        self.drivers[self.find(net)].append((instance.name, pin_bit))
                    else:
                        self.loads[self.find(net)].append((instance.name, pin_bit))
        if missing:
            raise ChainError("cells without a model: " + " ".join(sorted(missing)))

    def pins_of(self, cell):
        if cell in self.blocks:
            block = self.blocks[cell]
            return {port: (direction, len(block.bits(port))) for port, direction in block.direction.items()}
        return self.library.get(cell)

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def net_of(self, instance, pin):
        cell = self.instances[instance]
        name, _, bit = pin.partition("[")
        bits = cell.pins.get(name, [])
        if not bits:
            return None
        if bit:
            index = len(bits) - 1 - int(bit.rstrip("]"))
            bits = [bits[index]]
        return None if bits[0] in ("0", "1", "x") else self.find(bits[0])

    def forward(self, net):
        """Scan-relevant loads behind buffers and inverters, with the inversion on the way."""
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads[net]:
                if owner == "port":
                    found.append(("port", pin, parity))
                    continue
                cell = self.instances[owner].cell
                if BUFFER.match(cell) or INVERTER.match(cell):
                    output = self.net_of(owner, "Y")
                    if output is not None:
                        pending.append((output, parity ^ bool(INVERTER.match(cell))))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", owner, parity))
                elif cell.startswith("DFF") and pin == "D":
                    found.append(("plain", owner, parity))
                elif pin.startswith("scan_in["):
                    found.append(("block", (owner, pin), parity))
        return found

    def source(self, net, through_gates=False):
        """The driver behind buffers and inverters (and clock gates if asked)."""
        for _ in range(256):
            drivers = self.drivers[self.find(net)]
            if len(drivers) != 1:
                return None
            owner, pin = drivers[0]
            if owner == "port":
                return ("port", pin)
            cell = self.instances[owner].cell
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.net_of(owner, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.net_of(owner, "CLK")
            else:
                return (owner, pin)
            if net is None:
                return None
        return None

    def inputs(self, instance):
        pins = self.pins_of(self.instances[instance].cell)
        return [pin for pin, (direction, _) in pins.items() if direction == "input"]

    def cone(self, net, gates):
        """Ports and flops behind a net, through buffers and at most some gates."""
        leaves = set()
        pending = [(self.find(net), gates)]
        seen = set()
        while pending:
            net, left = pending.pop()
            if (net, left) in seen:
                continue
            seen.add((net, left))
            for owner, pin in self.drivers[net]:
                if owner == "port":
                    leaves.add(("port", pin))
                    continue
                cell = self.instances[owner].cell
                if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                    leaves.add(("flop", owner))
                    continue
                through = BUFFER.match(cell) or INVERTER.match(cell)
                if not through and left == 0:
                    continue
                for name in self.inputs(owner):
                    source = self.net_of(owner, name)
                    if source is not None:
                        pending.append((source, left if through else left - 1))
        return leaves

    def fanout(self, net, gates):
        """Flops whose D a net reaches through buffers and at most some gates, and the count of other loads."""
        sinks = set()
        others = 0
        pending = [(self.find(net), gates)]
        seen = set()
        while pending:
            net, left = pending.pop()
            if (net, left) in seen:
                continue
            seen.add((net, left))
            for owner, pin in self.loads[net]:
                if owner == "port" or pin == "SI":
                    continue
                cell = self.instances[owner].cell
                if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                    if pin == "D":
                        sinks.add(owner)
                    else:
                        others += 1
                    continue
                through = BUFFER.match(cell) or INVERTER.match(cell)
                output = self.net_of(owner, "Y")
                if output is None or (not through and left == 0):
                    others += 1
                    continue
                pending.append((output, left if through else left - 1))
        return sinks, others

    def clock_of(self, flop):
        net = self.net_of(flop, "CLK")
        origin = self.source(net, through_gates=True) if net else None
        return origin[1] if origin and origin[0] == "port" else "unknown"

    def flops(self, pattern):
        return sorted(name for name, instance in self.instances.items() if pattern.match(instance.cell))


# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------
def walk(design, start, out_format, subchains):
    """Flops from one scan-in port to its scan-out port."""
    flops = []
    segments = []
    parity = 0
    net = design.find(start)
    seen = set()
    while True:
        reached = [entry for entry in design.forward(net)
                   if entry[0] != "port" or re.fullmatch(out_format, entry[1])]
        # A plain flop on the way (a pipeline register between port and
        # block) shifts as well, but only where nothing else continues.
        scan = [entry for entry in reached if entry[0] != "plain"]
        reached = scan if scan else reached
        if not reached:
            last = flops[-1] if flops else start
            raise ChainError(f"chain from {start} breaks after {last}")
        if len(reached) > 1:
            names = ", ".join(str(entry[1]) for entry in reached[:4])
            raise ChainError(f"chain from {start} forks after {flops[-1] if flops else start}: {names}")
        kind, target, inversion = reached[0]
        parity ^= inversion
        if kind == "port":
            return flops, segments, parity, target
        if kind in ("flop", "plain"):
            if target in seen:
                raise ChainError(f"chain from {start} loops at {target}")
            seen.add(target)
            flops.append(target)
            output = "Q" if design.net_of(target, "QN") is None else "QN"
            parity ^= output == "QN"
            net = design.net_of(target, output)
            if net is None:
                raise ChainError(f"{target} has no output net")
            continue
        block, pin = target
        cell = design.instances[block].cell
        if cell not in subchains:
            raise ChainError(f"chain from {start} enters {block} ({cell}), whose chains were not traced")
        inner = subchains[cell].get(pin.replace("scan_in", "scan_out"))
        if inner is None:
            raise ChainError(f"{block}.{pin} leads into no traced chain of {cell}")
        segments.append({"block": block, "pin": pin, "flops": inner["flops"]})
        flops.extend(f"{block}/{name}" for name in inner["flop_names"])
        parity ^= inner["parity"]
        net = design.net_of(block, pin.replace("scan_in", "scan_out"))
        if net is None:
            raise ChainError(f"{block}.{pin.replace('scan_in', 'scan_out')} is unconnected")


def first_stage(design, flop, sync_names, async_ports):
    """Reason why a flop is a synchronizer's first stage, or None."""
    for pattern in sync_names:
        if fnmatch.fnmatchcase(flop, pattern):
            return f"name matches {pattern}"

    # Structure: another clock or an asynchronous input behind D, and only
    # flops of its own clock behind the output. Two gates in front allow for
    # a synchronous reset, one behind for that of the second stage. A flop
    # that feeds its own D holds data under an enable, as a handshake's
    # capture register does, and is no synchronizer.
    mine = design.clock_of(flop)
    net = design.net_of(flop, "D")
    leaves = design.cone(net, 2) if net else set()
    if ("flop", flop) in leaves:
        return None
    foreign = []
    for kind, name in sorted(leaves):
        if kind == "port" and any(fnmatch.fnmatchcase(name, pattern) for pattern in async_ports):
            foreign.append(f"asynchronous input {name}")
        elif kind == "flop" and design.clock_of(name) != mine:
            foreign.append(f"{name} on {design.clock_of(name)}")
    if not foreign:
        return None
    output = design.net_of(flop, "QN") or design.net_of(flop, "Q")
    sinks, others = design.fanout(output, 1) if output else (set(), 1)
    if others or not sinks or any(design.clock_of(sink) != mine for sink in sinks):
        return None
    return f"D from {foreign[0]}, output to {len(sinks)} flop(s) on {mine}"


def trace(path, top, library, subchains, in_format, out_format, sync_names, async_ports, limit=FLOP_LIMIT):
    modules = read_modules(path)
    if top not in modules:
        raise ChainError(f"{path} has no module {top}")
    blocks = {name: modules[name] for name in subchains if name in modules}
    for name in subchains:
        if name not in blocks:
            blocks[name] = subchains[name]["module"]
    design = Design(modules[top], library, blocks)

    ports = sorted((bit for bit, direction in modules[top].port_bits()
                    if direction == "input" and re.fullmatch(in_format, bit)),
                   key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))
    if not ports:
        raise ChainError(f"{top} has no scan-in port matching {in_format}")

    chains = {}
    problems = []
    in_chain = set()
    for port in ports:
        flops, segments, parity, end = walk(design, port, out_format, subchains)
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        if int(re.search(r"\[(\d+)\]", end).group(1)) != index:
            problems.append(f"{port} ends at {end}")
        own = [flop for flop in flops if "/" not in flop]
        clocks = sorted({design.clock_of(flop) for flop in own})
        for segment in segments:
            clocks = sorted(set(clocks) | set(subchains[design.instances[segment["block"]].cell]
                                               [segment["pin"].replace("scan_in", "scan_out")]["clocks"]))
        for flop in own:
            reason = first_stage(design, flop, sync_names, async_ports)
            if reason:
                problems.append(f"{port}: {flop} is a synchronizer first stage ({reason})")
        in_chain.update(own)
        if len(flops) > limit:
            problems.append(f"{port}: {len(flops)} flops, over the limit of {limit}")
        if len(clocks) != 1:
            problems.append(f"{port}: clocks {clocks}")
        chains[port] = {
            "index": index, "in": port, "out": end, "flops": len(flops), "own_flops": len(own),
            "parity": parity, "clocks": clocks, "segments": segments,
            "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
            "flop_names": flops,
        }

    scan_flops = design.flops(SCAN_FLOP)
    loose = [flop for flop in scan_flops if flop not in in_chain]
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, first {loose[0]}")
    plain = design.flops(PLAIN_FLOP)
    stages = [flop for flop in scan_flops + plain if first_stage(design, flop, sync_names, async_ports)]
    return design, modules[top], chains, problems, scan_flops, plain, stages


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block", default="irqd_slice")
    parser.add_argument("--in-format", default=r"scan_in\[\d+\]")
    parser.add_argument("--out-format", default=r"scan_out\[\d+\]")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[],
                        help="CLOCK=FIRST-LAST, the chains that must be on CLOCK")
    parser.add_argument("--sync-name", action="append", help="instance names of first stages (default *_sync.stage1*)")
    parser.add_argument("--async-port", action="append", default=[])
    parser.add_argument("--limit", type=int, default=FLOP_LIMIT)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    args.sync_name = args.sync_name or ["*_sync.stage1*"]
    library = library_ports(args.models)
    subchains = {}
    problems = []
    try:
        if args.block_netlist:
            _, block_module, block_chains, block_problems, _, _, _ = trace(
                args.block_netlist, args.block, library, {}, r"scan_in\[\d+\]", r"scan_out\[\d+\]",
                args.sync_name, [])
            problems += [f"{args.block}: {problem}" for problem in block_problems]
            entry = {"module": block_module}
            for chain in block_chains.values():
                pin = chain["out"]
                entry[pin] = {"flops": chain["flops"], "parity": chain["parity"], "clocks": chain["clocks"],
                              "flop_names": chain["flop_names"]}
            subchains[args.block] = entry
        design, _, chains, level_problems, scan_flops, plain, stages = trace(
            args.netlist, args.top, library, subchains, args.in_format, args.out_format,
            args.sync_name, args.async_port, args.limit)
        problems += level_problems
    except (ChainError, NetlistError, OSError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    if len(chains) != args.chains:
        problems.append(f"{len(chains)} chains found, {args.chains} expected")
    for rule in args.clock:
        clock, _, span = rule.partition("=")
        first, _, last = span.partition("-")
        for chain in chains.values():
            if int(first) <= chain["index"] <= int(last) and chain["clocks"] != [clock]:
                problems.append(f"{chain['in']} is on {chain['clocks']}, not {clock}")

    # Chain table
    print(f"{'chain':<18} {'flops':>6} {'own':>6} {'invert':>6}  {'clock':<12} last flop")
    for chain in sorted(chains.values(), key=lambda entry: entry["index"]):
        through = " via " + ",".join(segment["block"] for segment in chain["segments"]) if chain["segments"] else ""
        print(f"{chain['in']:<18} {chain['flops']:>6} {chain['own_flops']:>6} {chain['parity']:>6}  "
              f"{','.join(chain['clocks']):<12} {chain['last']}{through}")
    print(f"scan flops {len(scan_flops)}, plain flops {len(plain)}, longest chain "
          f"{max(chain['flops'] for chain in chains.values())} (limit {args.limit})")
    chained = [flop for chain in chains.values() for flop in chain["flop_names"] if flop in set(plain)]
    print(f"plain flops in chains {len(chained)}")
    print(f"synchronizer first stages {len(stages)}, plain {len(set(stages) & set(plain))}")

    with open(args.report, "w") as handle:
        json.dump({"netlist": args.netlist, "block_netlist": args.block_netlist,
                   "chains": sorted(chains.values(), key=lambda entry: entry["index"]),
                   "scan_flops": len(scan_flops), "plain_flops": plain, "first_stages": stages,
                   "problems": problems}, handle, indent=1)
    with open(args.plusargs, "w") as handle:
        ordered = sorted(chains.values(), key=lambda entry: entry["index"])
        handle.write(f"+chains={len(ordered)}\n")
        for chain in ordered:
            handle.write(f"+length{chain['index']}={chain['flops']} +invert{chain['index']}={chain['parity']}\n")

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print("SCAN FAIL: chain trace")
        return 1
    print("chain trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
