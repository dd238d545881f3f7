# Release 2.1 change list on release 2.0's final database
#
# Run with `openroad -python -no_init -exit release21/apply.py BASE_DB BASE_CHAINS CHANGES OUTPUT_DB REPORT_DIR`.
import collections
import re
import sys

import odb

if len(sys.argv) != 6:
    sys.exit("apply: usage: BASE_DB BASE_CHAINS CHANGES OUTPUT_DB REPORT_DIR")
base_path, chains_path, changes_path, output_path, report_dir = sys.argv[1:]
spare_prefix = "spare_"


def fail(message):
    print(f"apply: FAIL {message}")
    sys.exit(1)


# Read the change list
spares = {}
moves = []
for number, line in enumerate(open(changes_path), 1):
    words = [] if line.lstrip().startswith("#") else line.split()
    if not words:
        continue
    if words[0] == "spare" and len(words) >= 3:
        if words[1] in spares:
            fail(f"line {number}: {words[1]} is listed twice")
        spares[words[1]] = " ".join(words[2:])
    elif words[0] == "wide" and len(words) >= 2:
        continue
    elif words[0] == "pin" and len(words) >= 4:
        moves.append((number, words[1], words[2], words[3], " ".join(words[4:])))
    else:
        fail(f"line {number} is not a spare or pin line: {line.rstrip()}")
print(f"apply: {len(spares)} spares, {len(moves)} pin moves in {changes_path}")

db = odb.dbDatabase.create()
if odb.read_db(db, base_path) is None or db.getChip() is None:
    fail(f"cannot read {base_path}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

# Check the list against the netlist
seen = set()
for number, inst_name, pin_name, net_name, _ in moves:
    inst = block.findInst(inst_name)
    if inst is None:
        fail(f"line {number}: no instance {inst_name}")
    if inst.findITerm(pin_name) is None:
        fail(f"line {number}: {inst_name} has no pin {pin_name}")
    if (inst_name, pin_name) in seen:
        fail(f"line {number}: {inst_name}/{pin_name} is moved twice")
    seen.add((inst_name, pin_name))
    if inst_name.startswith(spare_prefix) and inst_name not in spares:
        fail(f"line {number}: spare {inst_name} has no spare line")
for name in spares:
    if block.findInst(name) is None:
        fail(f"spare {name} does not exist")
    if not any(move[1] == name for move in moves):
        fail(f"spare {name} has no pin line")


# Pin shapes of an instance terminal, as (layer, rect)
def iterm_shapes(iterm):
    transform = iterm.getInst().getTransform()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.getX() for corner in corners)
            ys = sorted(corner.getY() for corner in corners)
            shapes.append((layer.getName(), odb.Rect(xs[0], ys[0], xs[1], ys[1])))
    return shapes


def bterm_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


# Decode a wire into edges: segments and vias between (x, y, layer) nodes, and patches at a node
def decode(wire):
    edges = []
    offsets = []
    for index in range(wire.length()):
        if (wire.getOpcode(index) & 0x1f) == 0x0e:
            offsets.append(tuple(wire.getData(index + offset) for offset in range(4)))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = wire_type = rule = point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            rule = None
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            node = (x, y, layer.getName(), ext)
            if point is not None and (point[0], point[1]) != (x, y):
                edges.append({"kind": "segment", "layer": layer, "type": wire_type, "rule": rule, "ends": (point, node)})
            point = node
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            other = via.getTopLayer() if via.getBottomLayer() == layer else via.getBottomLayer()
            edges.append({"kind": "via", "layer": layer, "type": wire_type, "rule": rule, "via": via,
                          "ends": (point, (point[0], point[1], other.getName(), None))})
            layer = other
            point = (point[0], point[1], other.getName(), None)
        elif opcode == odb.dbWireDecoder.RECT:
            edges.append({"kind": "patch", "layer": layer, "type": wire_type, "rule": rule, "rect": offsets.pop(0),
                          "ends": (point,)})
        else:
            raise RuntimeError(f"wire opcode {opcode} of {wire.getNet().getName()} is not handled")
    return edges


def encode(net, edges):
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    if not edges:
        return
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    for edge in edges:
        if edge["rule"] is not None:
            encoder.newPath(edge["layer"], edge["type"], edge["rule"])
        else:
            encoder.newPath(edge["layer"], edge["type"])
        start = edge["ends"][0]
        if start[3] is None:
            encoder.addPoint(start[0], start[1])
        else:
            encoder.addPoint(start[0], start[1], start[3])
        if edge["kind"] == "segment":
            end = edge["ends"][1]
            if end[3] is None:
                encoder.addPoint(end[0], end[1])
            else:
                encoder.addPoint(end[0], end[1], end[3])
        elif edge["kind"] == "via":
            encoder.addTechVia(edge["via"])
        else:
            encoder.addRect(*edge["rect"])
    encoder.end()


def key(node):
    return node[:3]


# Remove the branches that lead only to pins the net no longer has
def prune(net, new_pins):
    edges = decode(net.getWire())
    before = len(edges)
    terminals = []
    for iterm in net.getITerms():
        if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in new_pins:
            terminals += iterm_shapes(iterm)
    for bterm in net.getBTerms():
        terminals += bterm_shapes(bterm)

    # Split segments at nodes lying inside them, so that junctions are nodes
    nodes = {key(end) for edge in edges for end in edge["ends"]}
    split = []
    for edge in edges:
        if edge["kind"] != "segment":
            split.append(edge)
            continue
        (x0, y0, name, ext0), (x1, y1, _, ext1) = edge["ends"]
        inner = sorted(n for n in nodes if n[2] == name and (n[0], n[1]) not in ((x0, y0), (x1, y1))
                       and min(x0, x1) <= n[0] <= max(x0, x1) and min(y0, y1) <= n[1] <= max(y0, y1)
                       and (x0 == x1 == n[0] or y0 == y1 == n[1]))
        if not inner:
            split.append(edge)
            continue
        points = [edge["ends"][0]] + [(n[0], n[1], name, None) for n in inner] + [edge["ends"][1]]
        points.sort(key=lambda p: (p[0] - x0) ** 2 + (p[1] - y0) ** 2)
        for first, second in zip(points, points[1:]):
            split.append(dict(edge, ends=(first, second)))
    edges = split

    def is_terminal(node):
        for layer_name, rect in terminals:
            if layer_name == node[2] and rect.xMin() <= node[0] <= rect.xMax() and rect.yMin() <= node[1] <= rect.yMax():
                return True
        return False

    removed = 0
    while True:
        degree = collections.Counter(key(end) for edge in edges if edge["kind"] != "patch" for end in edge["ends"])
        leaves = {n for n, count in degree.items() if count == 1 and not is_terminal(n)}
        keep = [edge for edge in edges if edge["kind"] == "patch" or not any(key(end) in leaves for end in edge["ends"])]
        keep = [edge for edge in keep if edge["kind"] != "patch" or degree.get(key(edge["ends"][0]), 0) > 0
                or is_terminal(edge["ends"][0])]
        if len(keep) == len(edges):
            break
        removed += len(edges) - len(keep)
        edges = keep

    # Every remaining pin must still touch the wire; a single pin keeps none
    old_pins = [i for i in net.getITerms() if f"{i.getInst().getName()}/{i.getMTerm().getName()}" not in new_pins]
    if len(old_pins) + len(net.getBTerms()) < 2:
        edges = []
    degree = collections.Counter(key(end) for edge in edges for end in edge["ends"])
    for iterm in net.getITerms():
        if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" in new_pins or not edges:
            continue
        if not any(layer_name == n[2] and rect.xMin() <= n[0] <= rect.xMax() and rect.yMin() <= n[1] <= rect.yMax()
                   for layer_name, rect in iterm_shapes(iterm) for n in degree):
            fail(f"{net.getName()}: pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is off the pruned wire")
    encode(net, edges)
    return before, len(edges)


# Move the pins
lost = collections.defaultdict(list)
gained = collections.defaultdict(list)
created = []
for number, inst_name, pin_name, net_name, reason in moves:
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(pin_name)
    if inst.isDoNotTouch():
        inst.setDoNotTouch(False)
    old = iterm.getNet()
    new = block.findNet(net_name)
    if new is None:
        new = odb.dbNet.create(block, net_name)
        created.append(net_name)
    if old is not None and old.getName() == net_name:
        fail(f"line {number}: {inst_name}/{pin_name} is already on {net_name}")
    for net in (old, new):
        if net is not None and net.isDoNotTouch():
            net.setDoNotTouch(False)
    if old is not None:
        iterm.disconnect()
        lost[old.getName()].append(f"{inst_name}/{pin_name}")
    iterm.connect(new)
    gained[net_name].append(f"{inst_name}/{pin_name}")

# Keep the cluster tie nets and the spares left unused as they were
for net in block.getNets():
    if re.fullmatch(rf"{spare_prefix}c\d+_tie_low", net.getName()):
        net.setDoNotTouch(True)

# Cut the branches of the pins that left a net
pruned = []
for name in sorted(lost):
    net = block.findNet(name)
    if net.getWire() is None:
        continue
    before, after = prune(net, set(gained.get(name, [])))
    pruned.append((name, before, after))
    print(f"apply: {name} lost {len(lost[name])} pins, wire {before} -> {after} items")

# Every pin of a used spare is on a net, and every net of the change has a driver
for name in spares:
    for iterm in block.findInst(name).getITerms():
        if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK") and iterm.getNet() is None:
            fail(f"{name}/{iterm.getMTerm().getName()} is on no net")
for name in set(lost) | set(gained):
    net = block.findNet(name)
    drivers = [i for i in net.getITerms() if i.isOutputSignal()] + [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
    if len(drivers) != 1:
        fail(f"net {name} has {len(drivers)} drivers")
    if not [i for i in net.getITerms() if i.isInputSignal()] and not [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]:
        fail(f"net {name} has no load")

# Find the chain that takes a spare flop, from the tail its scan output reaches
chains = [line.split() for line in open(chains_path) if line.strip() and not line.startswith("#")]
tails = {chain[3]: chain for chain in chains}
spliced = [block.findInst(name) for name in spares if block.findInst(name).getMaster().isSequential()]
for flop in spliced:
    net = flop.findITerm("QN").getNet()
    steps = 0
    while True:
        scan_loads = [i for i in net.getITerms() if i.isInputSignal() and i.getMTerm().getName() == "SI"]
        buffers = [i for i in net.getITerms() if i.isInputSignal() and not i.getInst().getMaster().isSequential()
                   and len(i.getInst().getMaster().getMTerms()) <= 4 and i.getInst().getMaster().getName().startswith(("BUF", "HB"))]
        if len(scan_loads) == 1:
            inst = scan_loads[0].getInst()
            if inst.getName() in tails:
                break
            net = inst.findITerm("QN").getNet()
        elif len(buffers) == 1 and not scan_loads:
            net = [i for i in buffers[0].getInst().getITerms() if i.isOutputSignal()][0].getNet()
        else:
            fail(f"the scan path from {flop.getName()} forks or ends at {net.getName()}")
        steps += 1
        if steps > 5000:
            fail(f"the scan path from {flop.getName()} does not reach a chain tail")
    chain = tails[inst.getName()]
    chain[1] = str(int(chain[1]) + 1)
    print(f"apply: {flop.getName()} joins chain {chain[0]}, now {chain[1]} flops")

# Write the database and the change reports
odb.write_db(db, output_path)
with open(f"{report_dir}/change_nets.txt", "w") as out:
    out.write("# nets of the release 2.1 change, made by release21/apply.py from release21/changes.txt\n")
    for name in sorted(set(lost) | set(gained)):
        out.write(f"{name}\n")
with open(f"{report_dir}/change_pins.txt", "w") as out:
    out.write("# net kind pins, made by release21/apply.py from release21/changes.txt\n")
    for name in sorted(set(lost) | set(gained)):
        kind = "new" if name in created else ("changed" if name in lost and name in gained else ("gained" if name in gained else "lost"))
        out.write(f"{name} {kind} gained {','.join(gained.get(name, [])) or '-'} lost {','.join(lost.get(name, [])) or '-'}\n")
with open(f"{report_dir}/scan_chains.txt", "w") as out:
    out.write(open(chains_path).readline())
    for chain in chains:
        out.write(" ".join(chain) + "\n")
with open(f"{report_dir}/spares_used.txt", "w") as out:
    out.write("# cluster cell instance function, made by release21/apply.py from release21/changes.txt\n")
    for name in sorted(spares):
        cluster = name.split("_")[1]
        cell = block.findInst(name).getMaster().getName()
        out.write(f"{cluster} {cell} {name} {spares[name]}\n")
print(f"apply: {len(set(lost) | set(gained))} nets of the change ({len(created)} new, {len(pruned)} pruned), "
      f"{len(spares)} spares used, written {output_path}")
