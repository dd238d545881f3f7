# Route changes of release 1.1 against release 1.0
#
# Run with `openroad -python -no_init -exit eco/route_changes.py BASE_DB ECO_DB OUTPUT LIST...`.
# Compares the wiring of every signal net of the two final databases and sorts each net that the
# ECO changed but no route list named (the patch's eco_nets.txt and the repair's *.nets.txt):
#   same metal      the shapes are split or joined differently but cover the same area on every
#                   layer (the joined worker-boundary breaks of eco/route.tcl)
#   over new cell   a removed shape on M2 to M4 or a via between them lies over a new cell
#   near new wire   a removed shape lies within 0.1 um of a wire of a listed net on its layer
#   other           none of these
# A net that exists in one database only, an unreadable wire or an empty list stops the report.
import sys
from collections import Counter

import odb

if len(sys.argv) < 5:
    sys.exit("route_changes: usage: BASE_DB ECO_DB OUTPUT LIST...")
base_path, eco_path, output_path = sys.argv[1:4]
list_paths = sys.argv[4:]


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"route_changes: cannot read {path}")
    return db.getChip().getBlock()


def shapes(net):
    """Set of (layer or via, x0, y0, x1, y1) of a net's wire; empty without a wire."""
    wire = net.getWire()
    found = set()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    sys.exit(f"route_changes: via without a master on {net.getName()}")
                name = via.getName()
            else:
                if shape.getTechLayer() is None:
                    sys.exit(f"route_changes: shape without a layer on {net.getName()}")
                name = shape.getTechLayer().getName()
            found.add((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def same_area(first, second):
    """True when two sets of rectangles cover the same area on every layer."""
    for name in {s[0] for s in first | second}:
        a = [s[1:] for s in first if s[0] == name]
        b = [s[1:] for s in second if s[0] == name]
        xs = sorted({r[0] for r in a + b} | {r[2] for r in a + b})
        ys = sorted({r[1] for r in a + b} | {r[3] for r in a + b})
        for x0, x1 in zip(xs, xs[1:]):
            for y0, y1 in zip(ys, ys[1:]):
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                in_a = any(r[0] < cx < r[2] and r[1] < cy < r[3] for r in a)
                in_b = any(r[0] < cx < r[2] and r[1] < cy < r[3] for r in b)
                if in_a != in_b:
                    return False
    return True


def overlaps(shape, box, margin):
    return (shape[1] - margin < box[3] and box[1] - margin < shape[3]
            and shape[2] - margin < box[4] and box[2] - margin < shape[4])


base = load(base_path)
eco = load(eco_path)
dbu = eco.getDbUnitsPerMicron()

listed = set()
for path in list_paths:
    with open(path) as stream:
        listed.update(line.strip() for line in stream if line.strip())
if not listed:
    sys.exit("route_changes: the route lists name no net")

base_insts = {inst.getName() for inst in base.getInsts()}
new_cells = []
for inst in eco.getInsts():
    if inst.getName() in base_insts or inst.getMaster().getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    new_cells.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

base_nets = {net.getName() for net in base.getNets() if not net.isSpecial()}
eco_nets = {net.getName() for net in eco.getNets() if not net.isSpecial()}
missing = sorted(base_nets - eco_nets)
if missing:
    sys.exit(f"route_changes: {len(missing)} nets of release 1.0 are missing, first {missing[0]}")
unlisted_new = sorted(eco_nets - base_nets - listed)
if unlisted_new:
    sys.exit(f"route_changes: {len(unlisted_new)} new nets are in no route list, first {unlisted_new[0]}")
missing_listed = sorted(listed - eco_nets)
if missing_listed:
    sys.exit(f"route_changes: {len(missing_listed)} listed nets are not in the database, first {missing_listed[0]}")

listed_wires = []
for name in listed:
    listed_wires.extend(shapes(eco.findNet(name)))

low = ("M2", "M3", "M4", "VIA23", "VIA34")
rows = []
for name in sorted(eco_nets):
    if name in listed:
        continue
    before = shapes(base.findNet(name))
    after = shapes(eco.findNet(name))
    if before == after:
        continue
    removed = before - after
    added = after - before
    if same_area(removed, added):
        kind = "same metal"
        cells = []
    else:
        cells = sorted({cell[0] for shape in removed if shape[0] in low
                        for cell in new_cells if overlaps(shape, cell, 0)})
        if cells:
            kind = "over new cell"
        elif any(shape[0] == wire[0] and overlaps(shape, wire, round(0.1 * dbu))
                 for shape in removed for wire in listed_wires):
            kind = "near new wire"
        else:
            kind = "other"
    rows.append((name, kind, len(before), len(removed), len(added), cells))

counts = Counter(row[1] for row in rows)
moved = len(rows) - counts["same metal"]
with open(output_path, "w") as stream:
    stream.write("# Generated by eco/route_changes.py: wiring of release 1.1 against release 1.0\n")
    stream.write(f"signal nets {len(eco_nets)}, new cells {len(new_cells)}\n")
    stream.write(f"listed nets {len(listed)}\n")
    stream.write(f"unlisted nets with other shapes {len(rows)}\n")
    for kind in ("same metal", "over new cell", "near new wire", "other"):
        stream.write(f"  {kind}: {counts[kind]}\n")
    stream.write(f"listed nets plus unlisted nets with other metal {len(listed) + moved}\n")
    stream.write("# net, kind, shapes before, removed, added, new cells under removed shapes\n")
    for name, kind, count, removed, added, cells in rows:
        stream.write(f"{name} | {kind} | {count} {removed} {added} | {' '.join(cells[:4])}\n")
print(open(output_path).read().split("# net")[0], end="")
