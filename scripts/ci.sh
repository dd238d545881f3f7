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

# Start a step in the background, with its output in build/ci/NAME.log
started=()
start_step() {
    local name="$1"
    shift
    local log="build/ci/${name//[^A-Za-z0-9.]/_}.log"
    echo "ci: ${name} started, log in ${log}"
    ( local start=$SECONDS; "$@" > "$log" 2>&1; echo "$? $((SECONDS - start))" > "$log.status" ) &
    started+=("$name")
}

# Wait for the background steps and count them
finish_steps() {
    wait
    local name log status seconds
    for name in "${started[@]}"; do
        log="build/ci/${name//[^A-Za-z0-9.]/_}.log"
        read -r status seconds < "$log.status" 2>/dev/null || { status=1; seconds=0; }
        tail -n 8 "$log"
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            echo "ci: ${name} passed in ${seconds} s"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "ci: ${name} FAILED after ${seconds} s"
        fi
    done
    started=()
}

mkdir -p build/ci

step "model self-test" python3 model/test_dit_model.py
step "generated cases match the model" python3 model/make_cases.py --check

# Both flows run beside the bench steps. Release 2.2 takes release 1.0's pins, so 1.0's
# floorplan comes first.
step "release 1.0 floorplan" make --no-print-directory floorplan
start_step "flow through global placement and its checks" make --no-print-directory ci-flow
start_step "release 2.2 flow through global placement and its checks" make --no-print-directory r22-check-placed

step "signoff lock, design, bench, coverage, mutants" signoff_partial build/ci/signoff_function.log \
    signoff run signoff/dit_tile.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_function
step "release 2.2 build folder and its patched modules" make --no-print-directory r22-unchanged
step "signoff lock, design, bench of release 2.2" signoff_partial build/ci/signoff_1g_r22.log \
    signoff run signoff/dit_tile_1g_r22.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_1g_r22
start_step "release 2.2 abort tests at PE_ROWS 4" make --no-print-directory r22-bench-rows
start_step "release 2.2 abort tests fail without the mend" make --no-print-directory r22-bench-fails
finish_steps

start_step "signoff early on the placed database" signoff_partial build/ci/signoff_early.log \
    signoff run signoff/dit_tile.toml --early build/dit_tile/5_place.odb -j 4
start_step "signoff early on release 2.2's placed database" signoff_partial build/ci/signoff_early_1g_r22.log \
    signoff run signoff/dit_tile_1g_r22.toml --early build/dit_tile_1g_r22/5_place.odb -j 4 --out build/signoff/ci_early_1g_r22
start_step "release 1.0 bench with the keep run's hold at PE_ROWS 3 and 4" make --no-print-directory bench-hold
step "post-route repair routes its delay cells' nets, and the unmended decision fails" \
    make --no-print-directory check-repair-routes check-repair-routes-fails
finish_steps

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
