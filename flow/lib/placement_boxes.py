# ============================================================================
# placement_boxes.py : writes the boxes of a placed level for a picture
# ============================================================================
# Run under 'openroad -python' with the database and the box file as
# arguments. Each line is: kind x0 y0 x1 y1, in um.

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
um = block.getDbUnitsPerMicron()


def line(kind, box):
    return "%s %.3f %.3f %.3f %.3f\n" % (kind, box.xMin() / um, box.yMin() / um, box.xMax() / um,
                                         box.yMax() / um)


with open(sys.argv[2], "w") as out:
    out.write(line("die", block.getDieArea()))
    out.write(line("core", block.getCoreArea()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.isFiller():
            continue
        name = master.getName()
        if master.isBlock():
            kind = "macro"
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            kind = "tap"
        elif name.startswith(("SDF", "DFF")):
            kind = "flop"
        elif name.startswith("ICG"):
            kind = "gate"
        elif name.startswith(("BUF", "INV")):
            kind = "buffer"
        else:
            kind = "logic"
        out.write(line(kind, inst.getBBox()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                out.write(line("pin", box))
