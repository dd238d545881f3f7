#!/usr/bin/env bash
# Build and run the tile testbench
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build"

command -v verilator >/dev/null || { echo "run_bench: verilator is not installed"; exit 1; }

bench_files=(tb/dit_tb_pkg.sv tb/dit_tb_stream_source.sv tb/dit_tb_stream_sink.sv tb/dit_tb_axil_master.sv
             tb/dit_tile_tb.sv)

# Checks bound inside the RTL, with the note each prints when it arms
# design.json leaves them out, because the sign-off bench keeps to the ports and also runs on
# netlists. A run whose log lacks a note fails.
bound_files=(tb/dit_tb_array_gate.sv)
bound_notes=("PE array clock enable check armed")

model_files=(tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv)
default_runs=("+test=workload" "+test=stalls +seed=3" "+test=stalls +seed=6" "+test=special"
              "+test=keep" "+test=gradstall" "+test=core_reset" "+test=axi_reset" "+test=reset_length"
              "+test=framing" "+test=axi")

# Read the sources, runs and clock period from design.json
if [ -f design.json ]; then
    mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    mapfile -t listed_bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"].get("plusargs") or []))')
    period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
    for file in "${listed_bench[@]}"; do
        case " ${bench_files[*]} ${model_files[*]} " in
            *" $file "*) ;;
            *) bench_files+=("$file") ;;
        esac
    done
else
    rtl_files=(rtl/*.sv)
    runs=()
    period_ns=1.111
fi
if [ "${#runs[@]}" -lt "${#default_runs[@]}" ]; then
    echo "run_bench: design.json lists ${#runs[@]} runs, running the testbench's own ${#default_runs[@]}"
    runs=("${default_runs[@]}")
fi

# Add a model of the kit cells that the RTL instantiates
cell_files=()
if grep -q "_ASAP7_75t_" "${rtl_files[@]}"; then
    if [ -f tb/models/asap7_cells.sv ]; then
        cell_files=(tb/models/asap7_cells.sv)
    else
        echo "run_bench: the RTL instantiates ASAP7 cells and tb/models/asap7_cells.sv is missing"
        exit 1
    fi
fi

bench_files+=("${bound_files[@]}")

for file in "${rtl_files[@]}" "${bench_files[@]}" "${model_files[@]}" "${cell_files[@]}"; do
    [ -f "$file" ] || { echo "run_bench: $file is missing"; exit 1; }
done

# Build
echo "run_bench: building with verilator"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 --top-module dit_tile_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$build/obj" -o dit_tile_tb \
        "${bench_files[@]:0:1}" "${rtl_files[@]}" "${model_files[@]}" "${cell_files[@]}" "${bench_files[@]:1}" \
        > "$build/build.log" 2>&1; then
    tail -40 "$build/build.log"
    echo "run_bench: build failed"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi
grep -c "%Warning" "$build/build.log" | sed 's/^/run_bench: verilator warnings: /'
echo "run_bench: built in $(python3 -c "print(round($(date +%s.%N) - $start, 1))") s"

# Run every plusargs entry
passed=0
failed=0
total=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$build/run_${name//[^a-zA-Z0-9_=,]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/dit_tile_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(python3 -c "print(round($(date +%s.%N) - $start, 2))")
    total=$(python3 -c "print(round($total + $seconds, 2))")
    # Verilator's own report follows the verdict
    last_line=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    unarmed=""
    for note in "${bound_notes[@]}"; do
        grep -q "$note" "$log" || unarmed="$unarmed, no '$note'"
    done
    if [ "$status" -eq 0 ] && [ "$last_line" = "BENCH PASS" ] && [ -z "$unarmed" ] \
            && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
        passed=$((passed + 1))
        echo "run_bench: PASS $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "run_bench: FAIL $name ($seconds s, exit $status$unarmed), log $log"
        grep -m 10 -e "ERROR" -e "%Error" "$log" | sed 's/^/    /'
    fi
    grep "^FIGURE" "$log" | sed 's/^/    /'
done
echo "run_bench: all runs took $total s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
