# Keep-out trial against the flow's patch: where the patch's cells went and how long its nets are
# Run with `openroad -python -no_init -exit eco/keepout_compare.py FLOW_PATCH_DB FLOW_NETS TRIAL_PATCH_DB TRIAL_NETS`.
# Prints, for the trial, the cells that legalized elsewhere than in the flow's patch (those whose pins
# reach the same nets in both) and
# the half-perimeter wire length of the listed signal nets of each.
import statistics
import sys

import odb

if len(sys.argv) != 5:
    sys.exit("keepout_compare: usage: FLOW_PATCH_DB FLOW_NETS TRIAL_PATCH_DB TRIAL_NETS")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"keepout_compare: cannot read {path}")
    return db.getChip().getBlock()


def half_perimeter(block, list_path):
    total = 0
    count = 0
    with open(list_path) as stream:
        names = stream.read().split()
    if not names:
        sys.exit(f"keepout_compare: {list_path} names no net")
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"keepout_compare: no net {name}")
        if net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(x)
                ys.append(y)
        if len(xs) > 1:
            total += max(xs) - min(xs) + max(ys) - min(ys)
            count += 1
    return count, total / block.getDbUnitsPerMicron()


def pins(inst):
    return sorted((iterm.getMTerm().getName(), iterm.getNet().getName()) for iterm in inst.getITerms()
                  if iterm.getNet() is not None and not iterm.getNet().isSpecial())


flow = load(sys.argv[1])
trial = load(sys.argv[3])
base_names = set()
distances = []
for inst in trial.getInsts():
    other = flow.findInst(inst.getName())
    if other is None or inst.getMaster().getType() == "CORE_SPACER":
        continue
    # A repair buffer of the trial may take the name of another one of the flow: compare a cell
    # only where its pins reach the same nets in both
    if pins(inst) != pins(other):
        continue
    (x0, y0), (x1, y1) = other.getLocation(), inst.getLocation()
    distances.append((abs(x0 - x1) + abs(y0 - y1)) / trial.getDbUnitsPerMicron())
moved = [distance for distance in distances if distance > 0]
if moved:
    print(f"keepout_compare: {len(moved)} cells elsewhere than in the flow's patch, "
          f"{statistics.mean(moved):.2f} um away on average, {max(moved):.2f} um at most")
else:
    print("keepout_compare: every cell where the flow's patch has it")
for label, block, nets in (("flow", flow, sys.argv[2]), ("trial", trial, sys.argv[4])):
    count, length = half_perimeter(block, nets)
    print(f"keepout_compare: {label} half-perimeter of {count} listed signal nets {length:.0f} um")
