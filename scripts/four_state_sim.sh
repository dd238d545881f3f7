#!/usr/bin/env bash
# Four-state reset simulation of the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

work=${FOUR_STATE_WORK:-build/checks/four_state}
rtl_dir=${FOUR_STATE_RTL:-rtl}
timeout_s=${FOUR_STATE_TIMEOUT:-300}
read -r -a extra_files <<< "${FOUR_STATE_EXTRA:-}"
start=$(date +%s)

fail() {
    echo "four_state_sim: FAIL $*"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f design.json ] || fail "missing design.json"
mkdir -p "$work"

# Read the sources from design.json, taking them from another folder if one is given
mapfile -t rtl_files < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[3:] if name.startswith("rtl/") else name)
' "$rtl_dir")
[ "${#rtl_files[@]}" -gt 0 ] || fail "design.json lists no sources"
for file in "${rtl_files[@]}" "${extra_files[@]}" tb/models/*.sv tests/four_state/four_state_tb.sv; do
    [ -f "$file" ] || fail "missing source $file"
done
echo "four_state_sim: ${#rtl_files[@]} sources from $rtl_dir"
[ "${#extra_files[@]}" -eq 0 ] || echo "four_state_sim: extra models ${extra_files[*]}"

# Compile with Icarus
# Icarus warns that constant selects make always_comb blocks sensitive to whole vectors, which changes no result.
if ! timeout "$timeout_s" iverilog -g2012 -o "$work/four_state_tb.vvp" -s four_state_tb \
    "${rtl_files[@]}" "${extra_files[@]}" tb/models/*.sv tests/four_state/four_state_tb.sv > "$work/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/compile.log" | tail -n 20
    fail "iverilog could not compile the testbench, see $work/compile.log"
fi
echo "four_state_sim: compiled in $(( $(date +%s) - start )) s"

# Run, reading every line of the testbench
timeout "$timeout_s" vvp -n "$work/four_state_tb.vvp" > "$work/sim.log" 2>&1
status=$?
grep "^four_state_tb:" "$work/sim.log"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status, see $work/sim.log"
unexpected=$(grep -v -c -e "^four_state_tb:" -e "\$finish called at" "$work/sim.log")
[ "$unexpected" -eq 0 ] || { grep -m 5 -v -e "^four_state_tb:" -e "\$finish called at" "$work/sim.log"; fail "$unexpected unexpected lines from the simulator"; }
grep -q "^four_state_tb: FAIL" "$work/sim.log" && fail "a control output was unknown or the run stalled"
grep -q "^four_state_tb: PASS" "$work/sim.log" || fail "the simulation printed no verdict, see $work/sim.log"
echo "four_state_sim: PASS no control output unknown after reset, $(( $(date +%s) - start )) s"
