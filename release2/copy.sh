#!/usr/bin/env bash
# Release 2.0 build folder: release 1.1's RTL and bench with 2.0's timing patch, release 1.0's stage
# scripts and release 1.1's repair scripts unchanged, and 2.0's settings and func SDC installed
# under the names that those scripts read (design review, finding S1).
# The stage scripts run with this folder as their working folder and write their checkpoints here;
# the source folders below are replaced on every run, and checkpoints are left alone.
set -euo pipefail
cd "$(dirname "$0")/.."

copy="${R2_COPY:-build/dit_tile_1g}"
mkdir -p "$copy"
echo "release2: building $copy"

# Sources: release 1.0's RTL, bench, model and design description, then release 1.1's patches and 2.0's in name order
rm -rf "$copy/rtl" "$copy/tb" "$copy/model" "$copy/flow" "$copy/eco" "$copy/constraints" "$copy/scripts"
cp -r rtl tb model design.json "$copy"/
patches=(eco/*.patch release2/*.patch)
for patch_file in "${patches[@]}"; do
    [ -e "$patch_file" ] || { echo "release2: FAIL no patch matches $patch_file"; exit 1; }
    echo "release2: applying $patch_file"
    patch --quiet --forward --batch -p1 -d "$copy" < "$patch_file" || { echo "release2: FAIL $patch_file does not apply"; exit 1; }
done
leftovers=$(find "$copy/rtl" "$copy/tb" "$copy/model" -name '*.rej' -o -name '*.orig') || { echo "release2: FAIL cannot search the copy for rejected or original files"; exit 1; }
if [ -n "$leftovers" ]; then
    echo "release2: FAIL a patch left rejected or original files"
    exit 1
fi

# Stage scripts and view rules of release 1.0, its view checks, and release 1.1's repair scripts,
# copied unchanged; release 1.1's route of the repair is run by 2.0's, which stands in its place
mkdir -p "$copy/flow" "$copy/eco" "$copy/constraints"
cp flow/*.tcl flow/*.py flow/*.mk "$copy/flow/"
cp -r scripts "$copy/"
cp eco/repair.sh eco/repair.tcl eco/routed.tcl "$copy/eco/"
cp eco/route.tcl "$copy/eco/route_1_1.tcl"
cp release2/route.tcl "$copy/eco/route.tcl"
cp constraints/dit_tile.shift.sdc constraints/dit_tile.boundary.sdc "$copy/constraints/"

# 2.0's settings and func SDC under the names that the scripts read
mv "$copy/flow/settings.tcl" "$copy/flow/settings_1_0.tcl"
cp release2/settings.tcl "$copy/flow/settings.tcl"
cp release2/dit_tile.func.sdc "$copy/constraints/dit_tile.func.sdc"

# Two design descriptions: design.json for sign-off and the bench, with paths from the project's
# root and 2.0's clock periods; flow.json for synthesis, with paths from this folder
python3 - "$copy" <<'PY'
import json
import sys

copy = sys.argv[1]
design = json.load(open(f"{copy}/design.json"))
files = list(design["files"])
design["files"] = [f"{copy}/{name}" for name in files]
design["inc"] = [f"{copy}/{name}" for name in design["inc"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["inc"] = [f"{copy}/{name}" for name in bench["inc"]]
design["model"] = f"{copy}/{design['model']}"
periods = {"clk": 1.0, "axi_clk": 2.0}
for clock in design["clocks"]:
    clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
design["flow"] = {"config": f"{copy}/flow/settings.tcl", "sdc": [f"{copy}/constraints/dit_tile.func.sdc"]}
with open(f"{copy}/design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
with open(f"{copy}/flow.json", "w") as out:
    json.dump({"top": design["top"], "files": files, "inc": []}, out, indent=2)
    out.write("\n")
PY
echo "release2: $copy ready"
