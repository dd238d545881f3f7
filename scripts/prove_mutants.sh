#!/usr/bin/env bash
# Prove the sequencer release properties
set -uo pipefail
cd "$(dirname "$0")/.."

work=${PROVE_WORK:-build/checks/prove_mutants}
tasks=("$@")
[ "${#tasks[@]}" -gt 0 ] || tasks=(gradient_release matrix_release)

fail() {
    echo "prove_mutants: FAIL $*"
    exit 1
}

# Check the tools and inputs
for tool in sby yosys z3; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
yosys -m slang -p 'help read_slang' >/dev/null 2>&1 || fail "yosys cannot load the slang frontend"
for file in formal/mutants.sby formal/dit_release_proof.sv formal/cells.sv formal/blackboxes.f; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# Run each proof and read its verdict
failed=0
for task in "${tasks[@]}"; do
    grep -qx "$task" <(sed -n '/^\[tasks\]/,/^\[/p' formal/mutants.sby) || fail "no task $task in formal/mutants.sby"
    echo "prove_mutants: proving $task"
    start=$(date +%s)
    timeout 1800 sby -f -d "$work/$task" formal/mutants.sby "$task" > "$work/$task.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$task.log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$verdict" = "PASS" ]; then
        echo "prove_mutants: PASS $task ($seconds s)"
    else
        failed=$((failed + 1))
        case "$verdict" in
            FAIL) what="counterexample found" ;;
            UNKNOWN) what="undecided, induction did not close" ;;
            "") what="no verdict (exit $status)" ;;
            *) what="$verdict" ;;
        esac
        echo "prove_mutants: FAIL $task ($seconds s, $what), log $work/$task.log"
        grep -E "failed assertion|Assert failed|ERROR" "$work/$task.log" | sort -u | sed -n '1,5s/^/    /p'
    fi
done

echo "prove_mutants: $(( ${#tasks[@]} - failed )) proved, $failed failed"
[ "$failed" -eq 0 ]
