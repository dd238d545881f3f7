#!/usr/bin/env bash
# Equivalence of changed modules against the RTL freeze
set -uo pipefail
cd "$(dirname "$0")/.."

freeze=${FREEZE_REV:-8d34852}
modules=${FREEZE_MODULES:-dit_operand_steer}
new_dir=${EQUIV_RTL:-rtl}
work=${EQUIV_WORK:-build/checks/equiv_freeze}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

fail() {
    echo "equiv_freeze: FAIL $*"
    exit 1
}

# Check the tools and inputs
for tool in git yosys; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
git cat-file -e "$freeze^{commit}" 2>/dev/null || fail "the freeze commit $freeze is not in this clone"
mkdir -p "$work/frozen"

# Prove each module against its frozen source
for module in $modules; do
    git show "$freeze:rtl/$module.sv" > "$work/frozen/$module.sv" || fail "no rtl/$module.sv at $freeze"
    [ -f "$new_dir/$module.sv" ] || fail "missing $new_dir/$module.sv"
    echo "equiv_freeze: $module at $freeze against $new_dir"
    cat > "$work/$module.ys" <<YOSYS
read_liberty -lib $lib
read_slang $work/frozen/$module.sv rtl/dit_clock_gate.sv --top $module
proc
flatten
opt_clean
rename $module gold
design -stash gold
read_liberty -lib $lib
read_slang $new_dir/$module.sv rtl/dit_clock_gate.sv --top $module
proc
flatten
opt_clean
rename $module gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YOSYS
    if ! timeout 600 yosys -q -l "$work/$module.log" "$work/$module.ys" > /dev/null 2>&1; then
        grep -m 10 -E "Unproven|ERROR|Found [0-9]+ unproven" "$work/$module.log" || true
        fail "$module differs from the freeze or the proof did not finish, see $work/$module.log"
    fi
    grep -E "Found [0-9]+ \\\$equiv cells" "$work/$module.log" | tail -n 1
    grep -q "Equivalence successfully proven" "$work/$module.log" || fail "no proof verdict for $module"
    echo "equiv_freeze: PASS $module"
done
