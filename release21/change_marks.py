# Layout picture of release 2.1: appends the used spares and the change nets' wires to the shapes
# that scripts/layout_picture.tcl wrote, under the unit eco, which scripts/layout_picture.py draws in
# magenta. A cell is marked by a square of 1.5 um and a wire by a band of 0.6 um, to show at 900 px.
#
# Run with `openroad -python -no_init -exit release21/change_marks.py DB SHAPES CHANGE_NETS SPARES_USED`.
import sys

import odb

database, shapes_path, nets_path, spares_path = sys.argv[1:]
db = odb.dbDatabase.create()
if odb.read_db(db, database) is None:
    sys.exit(f"change_marks: FAIL cannot read {database}")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
nets = [line.strip() for line in open(nets_path) if line.strip() and not line.startswith("#")]
spares = [line.split()[2] for line in open(spares_path) if line.strip() and not line.startswith("#")]

cells = wires = 0
with open(shapes_path, "a") as out:
    for name in spares:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"change_marks: FAIL no spare {name}")
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / units
        y = (box.yMin() + box.yMax()) / 2 / units
        out.write(f"cell eco {x - 0.75:.3f} {y - 0.75:.3f} {x + 0.75:.3f} {y + 0.75:.3f}\n")
        cells += 1
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    for name in nets:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"change_marks: FAIL no net {name}")
        if net.getWire() is None or net.getSigType() == "CLOCK" or name.startswith("clknet"):
            continue
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                if item.shape.isVia():
                    continue
                box = item.shape.getBox()
                x0, y0, x1, y1 = (value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                x0, x1 = (min(x0, cx - 0.3), max(x1, cx + 0.3))
                y0, y1 = (min(y0, cy - 0.3), max(y1, cy + 0.3))
                out.write(f"cell eco {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
                wires += 1
if cells == 0 or wires == 0:
    sys.exit(f"change_marks: FAIL {cells} cells and {wires} wire shapes marked")
print(f"change_marks: {cells} spares and {wires} wire shapes of {len(nets)} change nets marked")
