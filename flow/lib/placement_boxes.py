# ============================================================================
# placement_boxes.py : writes the boxes of a placed level for a picture
# ============================================================================
# Run under 'openroad -python' with the database and the box file as
# arguments. Each line is: kind x0 y0 x1 y1, in um. Further arguments
# MASTER=DATABASE draw each instance of that hardened block with the cells of
# its own database, moved and turned as the instance is, and its outline as a
# frame ("block"), so that the picture shows the assembled level.

import sys

import odb



def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


block = read_block(sys.argv[1])
um = block.getDbUnitsPerMicron()
inner = {}
for entry in sys.argv[3:]:
    name, path = entry.split("=", 1)
    inner[name] = read_block(path)
    if inner[name].getDbUnitsPerMicron() != um:
        sys.exit("placement_boxes: %s has other database units than %s" % (path, sys.argv[1]))


def line(kind, box):
    return "%s %.3f %.3f %.3f %.3f\n" % (kind, box.xMin() / um, box.yMin() / um, box.xMax() / um,
                                         box.yMax() / um)


def cell_kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        return "tap"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV")):
        return "buffer"
    return "logic"


def write_inner(out, inst, child):
    transform = inst.getTransform()
    count = 0
    for cell in child.getInsts():
        if not cell.isPlaced() or cell.getMaster().isFiller():
            continue
        box = cell.getBBox()
        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for corner in corners:
            transform.apply(corner)
        xs = [corner.x() for corner in corners]
        ys = [corner.y() for corner in corners]
        out.write(line(cell_kind(cell.getMaster()), odb.Rect(min(xs), min(ys), max(xs), max(ys))))
        count += 1
    out.write(line("block", inst.getBBox()))
    return count


with open(sys.argv[2], "w") as out:
    out.write(line("die", block.getDieArea()))
    out.write(line("core", block.getCoreArea()))
    drawn = {name: 0 for name in inner}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.isFiller():
            continue
        name = master.getName()
        if name in inner:
            write_inner(out, inst, inner[name])
            drawn[name] += 1
            continue
        kind = cell_kind(master)
        out.write(line(kind, inst.getBBox()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                out.write(line("pin", box))
    for name, count in drawn.items():
        if count == 0:
            sys.exit("placement_boxes: no instance of %s in %s" % (name, sys.argv[1]))
