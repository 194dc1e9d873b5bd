# ============================================================================
# picture.py : PNG picture of a placed level
# ============================================================================
# Run as: openroad -python -exit flow/irqd/picture.py DATABASE PICTURE [WIDTH]

import struct
import sys
import zlib

import odb

COLOURS = {
    "background": (255, 255, 255),
    "core":       (238, 238, 238),
    "slice":      (150, 190, 230),
    "sram":       (240, 170, 90),
    "keepout":    (220, 60, 60),
    "flop":       (30, 50, 150),
    "buffer":     (40, 150, 60),
    "gate":       (200, 30, 30),
    "logic":      (110, 110, 110),
    "pin":        (0, 0, 0),
}


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "slice" if name == "irqd_slice" else "sram"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if name.startswith(("SDFH", "DFF", "DHL", "DLL")):
        return "flop"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if name.startswith("ICG"):
        return "gate"
    return "logic"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(box, colour, outline=False):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, max(x0, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, max(y0, int((die.yMax() - box.yMin()) * scale)))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and y0 < y < y1 and x0 < x < x1 and (x + y) % 6:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    fill(block.getCoreArea(), COLOURS["core"])

    # Macros first, then cells over the band, then the keep-out and pins
    insts = [(inst, kind_of(inst.getMaster())) for inst in block.getInsts()]
    for inst, kind in insts:
        if kind in ("slice", "sram"):
            fill(inst.getBBox(), COLOURS[kind])
    for inst, kind in insts:
        if kind in ("flop", "buffer", "gate", "logic"):
            fill(inst.getBBox(), COLOURS[kind])
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), COLOURS["keepout"], outline=True)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                grown = odb.Rect(box.xMin() - 400, box.yMin() - 400, box.xMax() + 400, box.yMax() + 400)
                fill(grown, COLOURS["pin"])

    write_png(picture, width, height, pixels)
    print(f"picture: {picture}, {width} x {height} pixels")


main()
