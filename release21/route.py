# Release 2.1 route of the change nets, every other net held
#
# Run with `openroad -python -no_init -exit release21/route.py CHANGE_DB CHANGE_NETS OUTPUT_DB WORK_DIR`.
# A scratch copy of the changed database keeps only the nets of the change. The wires and vias of
# every other net near them become routing obstructions on M1 to M5, so that the router's own rule
# check sees them, and the rest of the die is blocked on those layers. The router then routes the
# change nets on M2 to M5, and their wiring replaces theirs in the changed database. A net that only
# loses pins keeps the wire that the change step pruned. Special wires
# are not used to hold the other nets, because the router missed corner spacing against them.
import os
import sys
import time

import odb
from openroad import Design, Tech

if len(sys.argv) != 5:
    sys.exit("route: usage: CHANGE_DB CHANGE_NETS OUTPUT_DB WORK_DIR")
change_path, nets_path, output_path, work_dir = sys.argv[1:]
threads = int(os.environ.get("R21_ROUTE_THREADS", "8"))
margin_um = float(os.environ.get("R21_ROUTE_MARGIN_UM", "10"))
routed_layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
start = time.time()


def fail(message):
    print(f"route: FAIL {message}")
    sys.exit(1)


def log(message):
    print(f"route: {message} ({time.time() - start:.0f} s)", flush=True)


change_nets = [line.strip() for line in open(nets_path) if line.strip() and not line.startswith("#")]

# Nets that gain a pin are routed whole; the router leaves a new pin of a routed net unconnected
pins_path = os.path.join(os.path.dirname(nets_path), "change_pins.txt")
gaining = {line.split()[0] for line in open(pins_path) if not line.startswith("#") and line.split()[1] in ("gained", "changed")}

# Scratch session on the changed database
tech = Tech()
design = Design(tech)
design.readDb(change_path)
block = design.getBlock()
db_tech = block.getTech()
layers = {name: db_tech.findLayer(name) for name in routed_layers}
kept = set()
for name in change_nets:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    kept.add(net.getName())

for name in gaining:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
log(f"{len(gaining)} nets that gain a pin unrouted for a whole route")

# Window around the change nets' pins
xs, ys = [], []
for name in kept:
    net = block.findNet(name)
    for iterm in net.getITerms():
        box = iterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
dbu = block.getDbUnitsPerMicron()
margin = int(margin_um * dbu)
die = block.getDieArea()
window = (max(die.xMin(), min(xs) - margin), max(die.yMin(), min(ys) - margin),
          min(die.xMax(), max(xs) + margin), min(die.yMax(), max(ys) + margin))
log("window (%.1f, %.1f) to (%.1f, %.1f) um" % tuple(value / dbu for value in window))
with open(f"{work_dir}/8_2_route.window", "w") as out:
    out.write(" ".join(f"{value / dbu:.3f}" for value in window) + "\n")


def inside(rect):
    return rect[0] < window[2] and window[0] < rect[2] and rect[1] < window[3] and window[1] < rect[3]


# Held wires on M2 to M5 are lengthened by the corner spacing at both ends, since the router checks
# no corner against an obstruction (two corner-spacing markers on M2 at sign-off, runs/freeze-1).
# Pads, short stubs and wires within 0.5 um of a change net's pin keep their size, so that the
# pins stay reachable.
corner = int(round(float(os.environ.get("R21_ROUTE_CORNER_UM", "0.02")) * block.getDbUnitsPerMicron()))
near = int(0.5 * block.getDbUnitsPerMicron())
bucket = 2 * block.getDbUnitsPerMicron()
pin_boxes = {}
for name in kept:
    for iterm in block.findNet(name).getITerms():
        box = iterm.getBBox()
        rect = (box.xMin() - near, box.yMin() - near, box.xMax() + near, box.yMax() + near)
        for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
            for by in range(rect[1] // bucket, rect[3] // bucket + 1):
                pin_boxes.setdefault((bx, by), []).append(rect)


def near_pin(rect):
    for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
        for by in range(rect[1] // bucket, rect[3] // bucket + 1):
            for box in pin_boxes.get((bx, by), ()):
                if rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]:
                    return True
    return False


def grow(layer, rect):
    x0, y0, x1, y1 = rect
    if layer.getType() != "ROUTING" or layer.getName() == "M1" or near_pin(rect):
        return rect
    if x1 - x0 >= 3 * (y1 - y0):
        return x0 - corner, y0, x1 + corner, y1
    if y1 - y0 >= 3 * (x1 - x0):
        return x0, y0 - corner, x1, y1 + corner
    return rect


# Hold the other nets' wires as obstructions and remove those nets, in the scratch copy only
for inst in block.getInsts():
    inst.setDoNotTouch(False)
obstructions = 0
removed = 0
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
item = odb.dbWirePathShape()
for net in list(block.getNets()):
    if net.getName() in kept or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        fail(f"{net.getName()} has a via without a master")
                    x, y = item.point.getX(), item.point.getY()
                    boxes = [(b.getTechLayer(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)) for b in via.getBoxes()]
                else:
                    box = shape.getBox()
                    boxes = [(shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))]
                for layer, rect in boxes:
                    if layer.getName() in layers and inside(rect):
                        odb.dbObstruction.create(block, layer, *grow(layer, rect))
                        obstructions += 1
    net.setDoNotTouch(False)
    odb.dbNet.destroy(net)
    removed += 1
log(f"{removed} other nets removed, {obstructions} of their shapes held as obstructions")

# Block M1 to M5 outside the window
blocks = [(die.xMin(), die.yMin(), window[0], die.yMax()), (window[2], die.yMin(), die.xMax(), die.yMax()),
          (window[0], die.yMin(), window[2], window[1]), (window[0], window[3], window[2], die.yMax())]
for layer in layers.values():
    for rect in blocks:
        if rect[0] < rect[2] and rect[1] < rect[3]:
            odb.dbObstruction.create(block, layer, *rect)

# Give the named nets wires of triple width and double spacing on M4 and M5, to keep a long clock
# branch sharp. A width of twice the minimum breaks the rule against even multiples in a layer's
# cross direction (M4.W.3 at sign-off, runs/freeze-2), and on M2 and M3, where the nets reach their
# pins, the default rule holds.
wide_nets = os.environ.get("R21_ROUTE_WIDE_NETS", "").split()
wide_rule = "freeze_wide"


def add_wide_rule(target_block):
    rule = odb.dbTechNonDefaultRule.create(target_block, wide_rule)
    for name, width, spacing in (("M2", 1, 1), ("M3", 1, 1), ("M4", 3, 2), ("M5", 3, 2)):
        layer = target_block.getTech().findLayer(name)
        layer_rule = odb.dbTechLayerRule.create(rule, layer)
        layer_rule.setWidth(width * layer.getWidth())
        layer_rule.setSpacing(spacing * layer.getSpacing())
    return rule


if wide_nets:
    rule = add_wide_rule(block)
    for name in wide_nets:
        if name not in kept:
            fail(f"wide net {name} is not a change net")
        block.findNet(name).setNonDefaultRule(rule)
    log(f"{len(wide_nets)} nets routed at triple width and double spacing on M4 and M5")

# Route the change nets
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M5 -clock M2-M5")
design.evalTclString("global_route -allow_congestion -verbose")
log("global route done")
drc_report = f"{work_dir}/8_2_route.drc.rpt"
design.evalTclString(f"detailed_route -droute_end_iter 40 -output_drc {drc_report} -verbose 1")
violations = int(design.evalTclString("detailed_route_num_drvs"))
log(f"{violations} violations after detailed routing against the held wires")
if violations:
    fail(f"the detailed route left {violations} violations, see {drc_report}")


# Copy each change net's wire into the changed database
def decode(wire):
    offsets = []
    for index in range(wire.length()):
        if (wire.getOpcode(index) & 0x1f) == 0x0e:
            offsets.append(tuple(wire.getData(index + offset) for offset in range(4)))
    items = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return items
        if opcode == odb.dbWireDecoder.PATH:
            items.append(("path", decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.RULE:
            layer_rule = decoder.getRule()
            items.append(("rule", layer_rule.getNonDefaultRule().getName(), layer_rule.getLayer().getName()))
        elif opcode == odb.dbWireDecoder.POINT:
            items.append(("point", *decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            items.append(("point", *decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            items.append(("via", decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            items.append(("rect", *offsets.pop(0)))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            fail(f"wire opcode {opcode} of {wire.getNet().getName()} is not handled")


routed = {}
for name in kept:
    wire = block.findNet(name).getWire()
    routed[name] = decode(wire) if wire is not None else []

target_db = odb.dbDatabase.create()
if odb.read_db(target_db, change_path) is None:
    fail(f"cannot read {change_path}")
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()
if wide_nets:
    target_rule = add_wide_rule(target)
    for name in wide_nets:
        target.findNet(name).setNonDefaultRule(target_rule)
for name, items in routed.items():
    net = target.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    if not items:
        continue
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    pending = None
    for entry in items:
        kind = entry[0]
        if kind == "path":
            if pending is not None:
                encoder.newPath(*pending)
            pending = (target_tech.findLayer(entry[1]), entry[2])
        elif kind == "rule":
            rule = target.findNonDefaultRule(entry[1])
            layer_rule = rule.getLayerRule(target_tech.findLayer(entry[2])) if rule is not None else None
            if layer_rule is None:
                fail(f"no rule {entry[1]} on {entry[2]} for {name}")
            pending = pending + (layer_rule,)
        else:
            if pending is not None:
                encoder.newPath(*pending)
                pending = None
            if kind == "point":
                encoder.addPoint(*entry[1:])
            elif kind == "via":
                encoder.addTechVia(target_tech.findVia(entry[1]))
            else:
                encoder.addRect(*entry[1:])
    encoder.end()
odb.write_db(target_db, output_path)
log(f"{len(routed)} change nets spliced into {output_path}")
