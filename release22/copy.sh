#!/usr/bin/env bash
# Release 2.2 build folder
set -euo pipefail
cd "$(dirname "$0")/.."

copy="${R2_COPY:-build/dit_tile_1g_r22}"
echo "release22: building $copy"

# Build release 2.1's sources and release 2.0's scripts in this folder
R21_COPY="$copy" bash release21/copy.sh

# Apply 2.2's patches in name order
LC_COLLATE=C
patches=(release22/*.patch)
for patch_file in "${patches[@]}"; do
    [ -e "$patch_file" ] || { echo "release22: FAIL no patch matches $patch_file"; exit 1; }
    echo "release22: applying $patch_file"
    patch --quiet --forward --batch -p1 -d "$copy" < "$patch_file" || { echo "release22: FAIL $patch_file does not apply"; exit 1; }
done
leftovers=$(find "$copy/rtl" "$copy/tb" "$copy/model" "$copy/flow" "$copy/eco" "$copy/constraints" "$copy/scripts" \
    -name '*.rej' -o -name '*.orig') || { echo "release22: FAIL cannot search the copy for rejected or original files"; exit 1; }
if [ -n "$leftovers" ]; then
    echo "release22: FAIL a patch left rejected or original files"
    exit 1
fi
echo "release22: $copy ready"
