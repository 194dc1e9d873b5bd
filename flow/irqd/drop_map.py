#!/usr/bin/env python3
# ============================================================================
# drop_map.py : static drop map of one supply as a PNG
# ============================================================================
# usage: drop_map.py NET.voltage.csv IMAGE.png [SUPPLY_V]
# The CSV is sign-off's ir output. Ground nets take SUPPLY_V = 0 (default).
# Blue is no drop and red the worst pin, with the scale bar on the east side.

import struct
import sys
import zlib

import numpy
import pandas

PIXELS_PER_UM = 2
FILL_PASSES = 6
COLOURS = numpy.array([[20, 20, 90], [30, 110, 200], [40, 180, 90], [240, 220, 40], [220, 30, 30]], float)


def shade(fraction):
    level = numpy.clip(fraction, 0, 1) * (len(COLOURS) - 1)
    low = numpy.minimum(numpy.floor(level).astype(int), len(COLOURS) - 2)
    step = (level - low)[..., None]
    return (COLOURS[low] * (1 - step) + COLOURS[low + 1] * step).astype(numpy.uint8)


def write_png(path, pixels):
    height, width = pixels.shape[:2]
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: drop_map.py NET.voltage.csv IMAGE.png [SUPPLY_V]")
    supply = float(sys.argv[3]) if len(sys.argv) == 4 else 0.0
    nodes = pandas.read_csv(sys.argv[1], usecols=["X location", "Y location", "Voltage"])
    if nodes.empty:
        sys.exit("drop_map: no nodes in %s" % sys.argv[1])
    voltage = nodes["Voltage"].to_numpy()
    drop = numpy.abs(voltage - supply)
    x = (nodes["X location"].to_numpy() * PIXELS_PER_UM).astype(int)
    y = (nodes["Y location"].to_numpy() * PIXELS_PER_UM).astype(int)
    width, height = x.max() + 1, y.max() + 1

    # Worst drop in each pixel; empty pixels take a neighbour's
    worst = numpy.full(width * height, -1.0)
    numpy.maximum.at(worst, y * width + x, drop)
    worst = worst.reshape(height, width)
    for axis in (1, 0):
        for _ in range(FILL_PASSES):
            empty = worst < 0
            neighbours = numpy.maximum(numpy.roll(worst, 1, axis), numpy.roll(worst, -1, axis))
            worst[empty] = neighbours[empty]

    peak = drop.max()
    pixels = shade(worst / peak)
    pixels[worst < 0] = 255
    bar = numpy.full((height, 24, 3), 255, numpy.uint8)
    bar[:, 6:20] = shade(numpy.linspace(0, 1, height))[:, None, :]
    pixels = numpy.concatenate([pixels, bar], axis=1)[::-1]
    write_png(sys.argv[2], numpy.ascontiguousarray(pixels))

    at = nodes.iloc[int(numpy.argmax(drop))]
    print("drop_map: worst %.2f mV at (%.3f, %.3f), %d nodes" % (peak * 1e3, at["X location"], at["Y location"], len(nodes)))


if __name__ == "__main__":
    main()
