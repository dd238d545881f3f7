#!/usr/bin/env bash
# Continuous integration steps of the tile
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name="$1"
    shift
    echo "ci: ${name}"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: ${name} passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: ${name} FAILED after $((SECONDS - start)) s"
    fi
}

# Judge a signoff verdict line, which --only and --early leave PARTIAL at best
signoff_partial() {
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

mkdir -p build/ci

step "model self-test" python3 model/test_dit_model.py
step "generated cases match the model" python3 model/make_cases.py --check
step "signoff lock, design, bench, coverage, mutants" signoff_partial build/ci/signoff_function.log \
    signoff run signoff/dit_tile.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_function
step "release 1.1 patched copy" make --no-print-directory eco-unchanged
step "signoff lock, design, bench of release 1.1" signoff_partial build/ci/signoff_eco.log \
    signoff run signoff/dit_tile_eco.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_eco
step "release 2.0 build folder" make --no-print-directory r2-copy
step "signoff lock, design, bench of release 2.0" signoff_partial build/ci/signoff_1g.log \
    signoff run signoff/dit_tile_1g.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_1g
step "release 2.1 build folder and its patched modules" make --no-print-directory r21-unchanged
step "signoff lock, design, bench of release 2.1" signoff_partial build/ci/signoff_1g_eco.log \
    signoff run signoff/dit_tile_1g_eco.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_1g_eco
step "flow through global placement and its checks" make --no-print-directory ci-flow
step "signoff early on the placed database" signoff_partial build/ci/signoff_early.log \
    signoff run signoff/dit_tile.toml --early build/dit_tile/5_place.odb -j "$jobs"

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
