#!/usr/bin/env bash
# Release 2.1 build folder
set -euo pipefail
cd "$(dirname "$0")/.."

copy="${R21_COPY:-build/dit_tile_1g_eco}"
echo "release21: building $copy"

# Build release 2.0's sources, scripts and design descriptions in this folder
R2_COPY="$copy" bash release2/copy.sh

# Apply 2.1's patches in name order
LC_COLLATE=C
patches=(release21/*.patch)
for patch_file in "${patches[@]}"; do
    [ -e "$patch_file" ] || { echo "release21: FAIL no patch matches $patch_file"; exit 1; }
    echo "release21: applying $patch_file"
    patch --quiet --forward --batch -p1 -d "$copy" < "$patch_file" || { echo "release21: FAIL $patch_file does not apply"; exit 1; }
done
leftovers=$(find "$copy/rtl" "$copy/tb" "$copy/model" "$copy/flow" "$copy/eco" "$copy/constraints" "$copy/scripts" \
    -name '*.rej' -o -name '*.orig') || { echo "release21: FAIL cannot search the copy for rejected or original files"; exit 1; }
if [ -n "$leftovers" ]; then
    echo "release21: FAIL a patch left rejected or original files"
    exit 1
fi

# Check that design.json names this folder's files
python3 - "$copy" <<'PY'
import json
import sys

copy = sys.argv[1]
design = json.load(open(f"{copy}/design.json"))
paths = design["files"] + design["inc"] + design["bench"]["files"] + design["bench"]["inc"] + [design["model"]]
paths += [design["flow"]["config"]] + design["flow"]["sdc"]
outside = [path for path in paths if not path.startswith(f"{copy}/")]
if outside:
    sys.exit(f"release21: FAIL design.json names files outside {copy}: {' '.join(outside)}")
print(f"release21: design.json names {len(paths)} files, all in {copy}")
PY
echo "release21: $copy ready"
