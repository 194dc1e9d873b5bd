#!/usr/bin/env python3
# ============================================================================
# keepout_lef.py : opens the north-east keep-out in an abstract
# ============================================================================
# write_abstract_lef -bloat_occupied_layers covers every occupied layer over
# the whole outline, the keep-out included, so the chip could place nothing
# there. The obstruction of the named layers is cut back to leave the keep-out
# open. The layout holds nothing on those layers inside it.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--size", type=float, required=True, help="side of the square keep-out (um)")
parser.add_argument("--layers", nargs="+", required=True)
args = parser.parse_args()

text = open(args.lef).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if size is None or obstruction is None:
    sys.exit(f"FAIL: {args.lef} has no SIZE or no OBS")
width, height = float(size.group(1)), float(size.group(2))
keep_x, keep_y = width - args.size, height - args.size

# Each layer to open must be one rectangle over the whole outline
body = obstruction.group(1)
for layer in args.layers:
    whole = re.compile(r"(    LAYER %s ;\n)     RECT  0 0 %s %s ;\n" % (re.escape(layer), size.group(1), size.group(2)))
    if len(whole.findall(body)) != 1:
        sys.exit(f"FAIL: {layer} is not obstructed as one rectangle over the outline in {args.lef}")
    body = whole.sub(lambda match: match.group(1)
                     + f"     RECT  0 0 {width:g} {keep_y:g} ;\n"
                     + f"     RECT  0 {keep_y:g} {keep_x:g} {height:g} ;\n", body)

with open(args.lef, "w") as stream:
    stream.write(text[:obstruction.start(1)] + body + text[obstruction.end(1):])
print(f"{args.lef}: {' '.join(args.layers)} open over x {keep_x:g} to {width:g}, y {keep_y:g} to {height:g} um")
