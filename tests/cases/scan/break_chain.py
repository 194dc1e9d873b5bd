#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan input tied low
# ============================================================================

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chains.json of the good netlist")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100, help="flop counted from scan-in, from 1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        chains = {chain["index"]: chain for chain in json.load(handle)["chains"]}
    chain = chains.get(args.chain)
    if chain is None or not 1 < args.position <= len(chain["flop_names"]):
        print(f"break chain: chain {args.chain} has no flop {args.position}")
        return 1
    flop = chain["flop_names"][args.position - 1]
    if "/" in flop:
        print(f"break chain: {flop} lies inside a block, give a chain of the netlist's own flops")
        return 1

    with open(args.netlist) as handle:
        text = handle.read()

    # The flop is found by its declaration, escaped or plain, and only its
    # own SI connection is rewritten.
    name = re.escape(flop)
    header = re.compile(rf"^\s*SDFH\w+\s+(?:\\{name}\s|{name}\s*\()", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        print(f"break chain: {len(found)} declarations of {flop}")
        return 1
    end = text.index(";", found[0].end())
    body = text[found[0].end():end]
    tied, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", body)
    if count != 1:
        print(f"break chain: {flop} has {count} SI connections")
        return 1

    with open(args.out, "w") as handle:
        handle.write(text[:found[0].end()] + tied + text[end:])
    print(f"break chain: SI of {flop} (flop {args.position} of scan_in[{args.chain}]) tied to 1'b0 in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
