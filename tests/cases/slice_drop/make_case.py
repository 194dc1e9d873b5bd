#!/usr/bin/env python3
# ============================================================================
# make_case.py : a small supply grid in the form of sign-off's drop files
# ============================================================================
# Writes VDD.tcl, VDD.voltage.csv and VDD.current.csv for scripts/slice_drop.py:
# one 54 x 27 um slice with M6 pins every 5.4 um, M7 and M9 straps upright and
# M8 straps across every 10.8 um, and feed points on M9 at two corners of a
# 108 um square round the slice. The slice's power is the only argument, so
# that one grid serves a case that passes and one that must fail.
#
# Usage: make_case.py FOLDER MILLIWATTS

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
watts = float(sys.argv[2]) / 1000
folder.mkdir(parents=True, exist_ok=True)

X0, Y0, X1, Y1 = 27.0, 40.5, 81.0, 67.5          # slice outline
STEP = 10.8
columns = [round(STEP / 2 + STEP * i, 3) for i in range(10)]     # 5.4 .. 102.6
rows = [round(STEP / 2 + STEP * i, 3) for i in range(10)]
pins = [round(Y0 + 2.7 + 5.4 * i, 3) for i in range(5)]         # inside the slice

segments = []
def segment(a, b):
    segments.append("%s,%.4f,%.4f,%s,%.4f,%.4f,0.000e+00" % (a[0], a[1], a[2], b[0], b[1], b[2]))

# M9 and M7 upright, M8 across, joined at every crossing
for x in columns:
    for layer in ("M7", "M9"):
        for y0, y1 in zip(rows, rows[1:]):
            segment((layer, x, y0), (layer, x, y1))
    for y in rows:
        segment(("M7", x, y), ("M8", x, y))
        segment(("M8", x, y), ("M9", x, y))
for y in rows:
    for x0, x1 in zip(columns, columns[1:]):
        segment(("M8", x0, y), ("M8", x1, y))
# Slice pins on M6, joined to every M7 strap that crosses them
inside = [x for x in columns if X0 < x < X1]
for y in pins:
    for x0, x1 in zip(inside, inside[1:]):
        segment(("M6", x0, y), ("M6", x1, y))
    for x in inside:
        segment(("M6", x, y), ("M7", x, y))
        # M7 runs through the pin row, so the strap is split there
        below = max(r for r in rows if r < y)
        above = min(r for r in rows if r > y)
        segment(("M7", x, below), ("M7", x, y))
        segment(("M7", x, y), ("M7", x, above))

feeds = [(columns[0], rows[0]), (columns[-1], rows[-1])]
boxes = " ".join('[list "M9" [list "%d" "%d" "%d" "%d"]]' % (round((x - 0.8) * 1000), round((y - 0.8) * 1000),
                                                             round((x + 0.8) * 1000), round((y + 0.8) * 1000))
                 for x, y in feeds)
(folder / "VDD.tcl").write_text(
    "# Written by tests/cases/slice_drop/make_case.py\n"
    'set ::so::net "VDD"\n'
    'set ::so::volts "0.7"\n'
    'set ::so::watts [list "u_slice0" "%r" "FILL_0" "1e-09"]\n' % watts +
    "set ::so::sources [list %s]\n" % boxes)
(folder / "VDD.voltage.csv").write_text(
    "Instance,Terminal,Layer,X location,Y location,Voltage\n"
    "u_slice0,VDD,M1,%.4f,%.4f,0.690000\n" % ((X0 + X1) / 2, (Y0 + Y1) / 2) +
    "FILL_0,VDD,M1,5.0000,5.0000,0.699900\n")
(folder / "VDD.current.csv").write_text(
    "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n" +
    "\n".join(segments) + "\n")
