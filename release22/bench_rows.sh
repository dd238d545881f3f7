#!/usr/bin/env bash
# Tile bench at a chosen PE_ROWS
set -uo pipefail
caller=$(pwd)
cd "$(dirname "$0")/.."
root=$(pwd)

# Arguments
# COPY is a build folder made by a release copy script. Each TEST is a test name or a comma list,
# and may carry more plusargs in the same word ("stalls +seed=3"); each runs on its own. The work
# folder is build/bench_rows/COPY_rowsPE_ROWS, or BENCH_ROWS_WORK where that is set. Relative
# paths in the arguments and in BENCH_ROWS_WORK are taken from the folder the script is called in.
if [ "$#" -lt 3 ]; then
    echo "bench_rows: usage: release22/bench_rows.sh COPY PE_ROWS TEST [TEST ...]"
    echo "bench_rows: FAIL no copy, PE_ROWS or test given"
    exit 2
fi
copy=$1
rows=$2
shift 2
tests=("$@")
case "$copy" in
    /*) ;;
    *) copy="$caller/$copy" ;;
esac
work=build/bench_rows/$(basename "$copy")_rows$rows
if [ -n "${BENCH_ROWS_WORK:-}" ]; then
    case "$BENCH_ROWS_WORK" in
        /*) work=$BENCH_ROWS_WORK ;;
        *) work="$caller/$BENCH_ROWS_WORK" ;;
    esac
fi

case "$rows" in
    3 | 4) ;;
    *) echo "bench_rows: FAIL PE_ROWS $rows, the tile builds with 3 or 4"; exit 2 ;;
esac
[ -f "$copy/design.json" ] || { echo "bench_rows: FAIL $copy/design.json is missing"; exit 1; }
[ -f "$copy/rtl/dit_tile.sv" ] || { echo "bench_rows: FAIL $copy/rtl/dit_tile.sv is missing"; exit 1; }
[ -f "$copy/model/make_cases.py" ] || { echo "bench_rows: FAIL $copy/model/make_cases.py is missing"; exit 1; }
command -v verilator >/dev/null || { echo "bench_rows: FAIL verilator is not installed"; exit 1; }
command -v python3 >/dev/null || { echo "bench_rows: FAIL python3 is not installed"; exit 1; }
copy=$(cd "$copy" && pwd -P)
echo "bench_rows: copy $copy, PE_ROWS $rows, work folder $work"

# Read the sources and the clock period from the copy's design.json
# Its paths are absolute or from the repository's root, and every one must lie in the copy.
mapfile -t listing < <(python3 - "$copy" "$root" <<'PY'
import json
import os
import sys

copy, root = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(copy, "design.json")))
for key, paths in (("rtl", design["files"]), ("bench", design["bench"]["files"])):
    for path in paths:
        full = os.path.realpath(os.path.join(root, path))
        if os.path.commonpath([full, os.path.realpath(copy)]) != os.path.realpath(copy):
            print(f"outside {path}")
        else:
            print(f"{key} {full}")
print(f"period {design['clocks'][0]['period_ns']}")
PY
)
rtl_files=()
bench_files=()
period_ns=""
for line in "${listing[@]}"; do
    case "$line" in
        "rtl "*) rtl_files+=("${line#rtl }") ;;
        "bench "*) bench_files+=("${line#bench }") ;;
        "period "*) period_ns=${line#period } ;;
        "outside "*) echo "bench_rows: FAIL design.json names ${line#outside }, which is not in $copy"; exit 1 ;;
    esac
done
if [ "${#rtl_files[@]}" -eq 0 ] || [ "${#bench_files[@]}" -eq 0 ] || [ -z "$period_ns" ]; then
    echo "bench_rows: FAIL $copy/design.json gives no RTL, bench or clock period"
    exit 1
fi

# Bound checks with the note that each prints when it arms, and the memory and cell models
bound_files=("$copy/tb/dit_tb_array_gate.sv")
bound_notes=("PE array clock enable check armed")
model_files=("$copy/tb/models/fakeram_256x128.sv" "$copy/tb/models/fakeram7_64x256.sv")
cell_files=()
if grep -q "_ASAP7_75t_" "${rtl_files[@]}"; then
    cell_files+=("$copy/tb/models/asap7_cells.sv")
fi
if grep -q -e "TIEHIx1_ASAP7_75t_L" -e "TIELOx1_ASAP7_75t_L" "${rtl_files[@]}"; then
    cell_files+=("$root/release2/tie_cells.v")
fi
for file in "${rtl_files[@]}" "${bench_files[@]}" "${bound_files[@]}" "${model_files[@]}" "${cell_files[@]}"; do
    [ -f "$file" ] || { echo "bench_rows: FAIL $file is missing"; exit 1; }
done

# Check that the copy's bench has every named test
for entry in "${tests[@]}"; do
    read -r test_name _ <<< "$entry"
    IFS=, read -r -a names <<< "$test_name"
    for name in "${names[@]}"; do
        if ! grep -q "\"$name\"" "$copy/tb/dit_tile_tb.sv"; then
            echo "bench_rows: FAIL the bench in $copy has no test $name"
            exit 1
        fi
    done
done

# Build the tile with its PE_ROWS default rewritten in a copy of dit_tile.sv
# Verilator's -G sets parameters of the top module only, which is the bench, and the bench keeps to
# the tile's ports so that it also runs on netlists, so the override goes into the tile itself.
mkdir -p "$work/rtl"
work=$(cd "$work" && pwd)
tile="$work/rtl/dit_tile.sv"
sed "s/^\(  parameter int PE_ROWS = \)3\$/\1$rows/" "$copy/rtl/dit_tile.sv" > "$tile"
if [ "$(grep -c "^  parameter int PE_ROWS = $rows\$" "$tile")" != 1 ]; then
    echo "bench_rows: FAIL $copy/rtl/dit_tile.sv has no single 'parameter int PE_ROWS = 3' to override"
    exit 1
fi
for i in "${!rtl_files[@]}"; do
    if [ "${rtl_files[$i]}" = "$copy/rtl/dit_tile.sv" ]; then
        rtl_files[$i]=$tile
    fi
done
case " ${rtl_files[*]} " in
    *" $tile "*) ;;
    *) echo "bench_rows: FAIL design.json does not list $copy/rtl/dit_tile.sv"; exit 1 ;;
esac

# Write the cases for this PE_ROWS from the copy's model
# The bench reads tests/cases from its working folder, and the gradient output order and the
# workload intervals follow PE_ROWS.
echo "bench_rows: writing the cases for PE_ROWS $rows"
rm -rf "$work/tests/cases"
if ! python3 "$copy/model/make_cases.py" --pe-rows "$rows" --output "$work/tests/cases" > "$work/cases.log" 2>&1 ||
        ! grep -q "^make_cases: pass" "$work/cases.log"; then
    tail -20 "$work/cases.log"
    echo "bench_rows: FAIL the cases for PE_ROWS $rows were not written"
    exit 1
fi

echo "bench_rows: building with verilator"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 --top-module dit_tile_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$work/obj" -o dit_tile_tb \
        "${bench_files[@]:0:1}" "${rtl_files[@]}" "${model_files[@]}" "${cell_files[@]}" "${bench_files[@]:1}" \
        "${bound_files[@]}" > "$work/build.log" 2>&1; then
    tail -40 "$work/build.log"
    echo "bench_rows: FAIL build, log $work/build.log"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
fi
echo "bench_rows: built in $(python3 -c "print(round($(date +%s.%N) - $start, 1))") s"

# Run each test from the work folder
passed=0
failed=0
for entry in "${tests[@]}"; do
    read -r test_name plusargs <<< "$entry"
    name="$test_name${plusargs:+ $plusargs}"
    log="$work/run_${name//[^a-zA-Z0-9_=,]/_}.log"
    echo "bench_rows: running $name at PE_ROWS $rows"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    (cd "$work" && timeout 600 obj/dit_tile_tb "+test=$test_name" $plusargs "+period_ns=$period_ns") > "$log" 2>&1
    status=$?
    seconds=$(python3 -c "print(round($(date +%s.%N) - $start, 2))")

    # Judge the log: the verdict line, the bound checks and the PE_ROWS that the tile reports
    last_line=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    missing=""
    for note in "${bound_notes[@]}" "PE_ROWS $rows, "; do
        grep -q "$note" "$log" || missing="$missing, no '$note'"
    done
    if [ "$status" -eq 0 ] && [ "$last_line" = "BENCH PASS" ] && [ -z "$missing" ] \
            && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
        passed=$((passed + 1))
        echo "bench_rows: PASS $name at PE_ROWS $rows ($seconds s)"
    else
        failed=$((failed + 1))
        echo "bench_rows: FAIL $name at PE_ROWS $rows ($seconds s, exit $status$missing), log $log"
        grep -m 10 -e "ERROR" -e "%Error" "$log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
