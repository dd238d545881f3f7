#!/usr/bin/env bash
# Release 1.0's bench with the project's own bench patches, at PE_ROWS 3 and 4
# The sign-off bench (tb/) is kept as it is. This run copies the RTL, bench and model into a work
# folder, applies tests/bench/*.patch to the copy's bench in name order, where each must apply
# exactly, and runs the named tests there through release22/bench_rows.sh.
set -uo pipefail
cd "$(dirname "$0")/../.."

tests=("$@")
[ "${#tests[@]}" -gt 0 ] || tests=(keep)
work=build/bench_hold
copy=$work/copy

rm -rf "$work"
mkdir -p "$copy"
cp -r rtl tb model design.json "$copy"/ || { echo "bench_hold: FAIL the sources could not be copied"; exit 1; }

# design.json names files from the project's root; the copy's names them in the copy
if ! python3 - "$copy" <<'PY'
import json
import os
import sys

copy = os.path.realpath(sys.argv[1])
design = json.load(open(os.path.join(copy, "design.json")))
design["files"] = [os.path.join(copy, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(copy, name) for name in design["bench"]["files"]]
json.dump(design, open(os.path.join(copy, "design.json"), "w"), indent=2)
PY
then
    echo "bench_hold: FAIL design.json could not be rewritten"
    exit 1
fi

LC_COLLATE=C
patches=(tests/bench/*.patch)
for patch_file in "${patches[@]}"; do
    [ -e "$patch_file" ] || { echo "bench_hold: FAIL no patch matches $patch_file"; exit 1; }
    echo "bench_hold: applying $patch_file"
    patch --quiet --forward --batch -p1 -d "$copy" < "$patch_file" || { echo "bench_hold: FAIL $patch_file does not apply"; exit 1; }
done
leftovers=$(find "$copy" -name '*.rej' -o -name '*.orig') || { echo "bench_hold: FAIL cannot search the copy for rejected or original files"; exit 1; }
if [ -n "$leftovers" ]; then
    echo "bench_hold: FAIL a patch applied at an offset or was rejected"
    exit 1
fi

# Both PE_ROWS side by side, each in its own work folder
for rows in 3 4; do
    BENCH_ROWS_WORK=$work/rows$rows bash release22/bench_rows.sh "$copy" "$rows" "${tests[@]}" > "$work/rows$rows.log" 2>&1 &
done
wait

failed=0
for rows in 3 4; do
    grep -E -e "^bench_rows: (PASS|FAIL)" -e "^    " "$work/rows$rows.log"
    if ! grep -q "^${#tests[@]} passed, 0 failed$" "$work/rows$rows.log"; then
        echo "bench_hold: FAIL at PE_ROWS $rows, log $work/rows$rows.log"
        failed=1
    fi
done
[ "$failed" -eq 0 ] || exit 1
echo "bench_hold: passed, ${tests[*]} at PE_ROWS 3 and 4 with tests/bench's patches"
