#!/usr/bin/env bash
# Scan shift simulation of the netlist
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

build=build/dit_tile
work=${SCAN_WORK:-build/checks/scan}
chains=${SCAN_CHAINS:-$build/scan_chains.txt}
timeout_s=${SCAN_TIMEOUT:-900}
start=$(date +%s)

fail() {
    echo "scan_shift_sim: FAIL $*"
    exit 1
}
progress() {
    echo "scan_shift_sim: $* ($(( $(date +%s) - start )) s)"
}

# Check the tools and inputs
for tool in openroad yosys verilator python3 tclsh timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$chains" ] || fail "missing chain table $chains"
mkdir -p "$work"

# Pick the netlist: the one given, else one written from the database given, else the final netlist,
# else one written from the placed database
if [ -n "${SCAN_NETLIST:-}" ]; then
    netlist=$SCAN_NETLIST
elif [ -z "${SCAN_DB:-}" ] && [ -f "$build/6_final.v" ]; then
    netlist=$build/6_final.v
else
    database=${SCAN_DB:-$build/5_place.odb}
    [ -f "$database" ] || fail "missing database $database"
    netlist=$work/dit_tile.v
    CHECK_DB=$database CHECK_NETLIST=$netlist timeout "$timeout_s" openroad -no_init -exit scripts/scan_netlist.tcl \
        > "$work/netlist.log" 2>&1 || { tail -n 20 "$work/netlist.log"; fail "could not write the netlist from $database"; }
fi
[ -f "$netlist" ] || fail "missing netlist $netlist"
progress "netlist $netlist, chains from $chains"

# Model the kit cells from Liberty
mapfile -t libraries < <(printf '%s\n' 'source flow/settings.tcl' 'source flow/tech.tcl' \
    'puts [join [cell_libs $lib_vt_list] \n]' | tclsh)
[ "${#libraries[@]}" -gt 0 ] || fail "no cell libraries from flow/tech.tcl"
read_commands=""
for library in "${libraries[@]}"; do
    [ -f "$library" ] || fail "missing library $library"
    read_commands+="read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $library; "
done
timeout "$timeout_s" yosys -q -l "$work/cells.log" -p "${read_commands}write_verilog -noattr $work/cells.v" \
    > /dev/null 2>&1 || fail "yosys could not model the cells, see $work/cells.log"
progress "modelled the cells of ${#libraries[@]} libraries"

# Match cells with models and write the chain lengths
# SCAN_SPLICED_FLOPS=1 traces the chains in the netlist first, with flops behind a scan mux among them.
models=("$work/cells.v" tests/scan_shift/icg_cells.v tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv)
spliced=()
[ "${SCAN_SPLICED_FLOPS:-0}" = 1 ] && spliced=(--spliced-flops)
python3 scripts/scan_shift_prepare.py --netlist "$netlist" --chains "$chains" --models "${models[@]}" \
    --lengths "$work/chain_lengths.hex" --stubs "$work/stubs.v" "${spliced[@]}" || fail "the netlist or the chain table cannot be simulated"

# Build the simulation
# The C++ compiler runs without optimization, which builds about eight times faster for a run of under a second.
rm -rf "$work/obj"
if ! timeout "$timeout_s" verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-LATCH --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${models[@]}" "$work/stubs.v" "$netlist" tests/scan_shift/scan_shift_tb.sv > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "verilator could not build the simulation, see $work/build.log"
fi
progress "built the simulation"

# Flush every chain
timeout "$timeout_s" "$work/obj/scan_shift_tb" +lengths="$work/chain_lengths.hex" > "$work/sim.log" 2>&1
status=$?
grep "scan_shift_tb:" "$work/sim.log"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status, see $work/sim.log"
grep -q "FAIL" "$work/sim.log" && fail "a chain did not return its pattern"
grep -q "^scan_shift_tb: PASS" "$work/sim.log" || fail "the simulation printed no verdict, see $work/sim.log"
echo "scan_shift_sim: PASS every chain returned its pattern in $(( $(date +%s) - start )) s"
