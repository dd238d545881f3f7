#!/usr/bin/env bash
# Patched copy of the release 1.0 sources
set -euo pipefail
cd "$(dirname "$0")/.."

copy="${ECO_COPY:-build/eco}"

# Copy the frozen sources
echo "eco: copying the release 1.0 sources to $copy"
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl tb model design.json "$copy"/

# Apply the release 1.1 patches in name order
for patch_file in eco/*.patch; do
    [ -e "$patch_file" ] || { echo "eco: FAIL no patch in eco/"; exit 1; }
    echo "eco: applying $patch_file"
    patch --quiet --forward --batch -p1 -d "$copy" < "$patch_file" || { echo "eco: FAIL $patch_file does not apply"; exit 1; }
done
leftovers=$(find "$copy" -name '*.rej' -o -name '*.orig') || { echo "eco: FAIL cannot search the copy for rejected or original files"; exit 1; }
if [ -n "$leftovers" ]; then
    echo "eco: FAIL a patch left rejected or original files"
    exit 1
fi

# Point the copy's design description at the copied files
python3 - "$copy" <<'PY'
import json
import sys

copy = sys.argv[1]
path = f"{copy}/design.json"
design = json.load(open(path))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["inc"] = [f"{copy}/{name}" for name in design["inc"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["inc"] = [f"{copy}/{name}" for name in bench["inc"]]
design["model"] = f"{copy}/{design['model']}"
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY
echo "eco: patched copy ready in $copy"
