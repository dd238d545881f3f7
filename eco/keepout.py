# Free sites of release 1.0's final database that a routed signal net's M2, VIA12 or VIA23 crosses,
# as one rectangle for each run of such sites in a row (x0 y0 x1 y1 in database units), for the
# keep-out trial of eco/keepout_trial.tcl. With a third argument "vias" only the vias count.
# Run with `openroad -python -no_init -exit eco/keepout.py BASE_DB OUTPUT [vias]`.
import bisect
import sys

import odb

base_path, output_path = sys.argv[1:3]
with_m2 = len(sys.argv) < 4 or sys.argv[3] != "vias"
db = odb.dbDatabase.create()
odb.read_db(db, base_path)
block = db.getChip().getBlock()
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
site = next(iter(block.getRows())).getSite()
width, height = site.getWidth(), site.getHeight()
origin = min(x for spans in rows.values() for x, _ in spans)
right = max(x for spans in rows.values() for _, x in spans)
count = (right - origin) // width
occupied = {y: bytearray(count) for y in rows}
covered = {y: bytearray(count) for y in rows}
ys = sorted(rows)
for y, spans in rows.items():
    row = occupied[y]
    for k in range(count):
        row[k] = 1
    for x0, x1 in spans:
        for k in range((x0 - origin) // width, (x1 - origin) // width):
            row[k] = 0


def mark(grid, box, inclusive):
    first = bisect.bisect_left(ys, box.yMin() - height + 1)
    for y in ys[first:bisect.bisect_right(ys, box.yMax() - 1)]:
        if y < box.yMax() and box.yMin() < y + height:
            row = grid[y]
            end = (box.xMax() - origin + width - 1) // width if not inclusive else (box.xMax() - origin) // width + 1
            for k in range(max(0, (box.xMin() - origin) // width), min(count, end)):
                row[k] = 1


for inst in block.getInsts():
    if inst.isPlaced() and inst.getMaster().getType() != "CORE_SPACER":
        mark(occupied, inst.getBBox(), False)
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None or not via.getName().startswith(("VIA12", "VIA23")):
                    continue
            elif shape.getTechLayer().getName() != "M2" or not with_m2:
                continue
            mark(covered, shape.getBox(), True)
free = sum(row.count(0) for row in occupied.values())
under = sum(1 for y in ys for k in range(count) if not occupied[y][k] and covered[y][k])
rectangles = 0
with open(output_path, "w") as stream:
    for y in ys:
        k = 0
        while k < count:
            if not occupied[y][k] and covered[y][k]:
                start = k
                while k < count and not occupied[y][k] and covered[y][k]:
                    k += 1
                stream.write(f"{origin + start * width} {y} {origin + k * width} {y + height}\n")
                rectangles += 1
            else:
                k += 1
if not rectangles:
    sys.exit("keepout: no free site lies under a wire")
print(f"keepout: {free} free sites, {under} of them under a wire, {rectangles} rectangles")
