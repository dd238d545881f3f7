#!/usr/bin/env bash
# The route decision of the post-route repair (eco/repair.sh) on repair lists like the flow's, with
# the repair and route sessions stubbed and the route check (eco/routed.tcl) run as in the flow.
#   delay cells   three short lists, then a long one (50,000 nets, over 1 MB), then
#                 empty ones: every listed net must come out routed
#   none          seven empty lists: the database is copied and no net is listed
# Usage: tests/repair_routes/run.sh WORK [REPAIR_SCRIPT], from the project's root; the script
# defaults to eco/repair.sh. Exits 0 only if both cases pass.
set -euo pipefail
cd "$(dirname "$0")/../.."
work="$1"
script="${2:-eco/repair.sh}"
here=tests/repair_routes
tech_lef="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef"
fail() { echo "check_repair_routes: FAIL $*"; exit 1; }
[ -f "$script" ] || fail "no script $script"
[ -f "$tech_lef" ] || fail "no technology LEF $tech_lef"
command -v openroad >/dev/null || fail "openroad is not installed"
rm -rf "$work"
mkdir -p "$work"

# The repair sessions in eco/repair.sh's order; the lists sort by name in another
outputs=(setup_func_SS hold_func_FF hold_func_TT hold_func_SS hold_shift_FF hold_shift_TT hold_shift_SS)
write_lists() {
    local folder="$1" case_name="$2" output count index
    mkdir -p "$folder"
    for output in "${outputs[@]}"; do
        : > "$folder/7_6_repair_$output.nets.txt"
    done
    [ "$case_name" = "delay cells" ] || return 0
    index=0
    for output in hold_func_FF hold_func_SS hold_func_TT hold_shift_FF; do
        count=2
        [ "$output" = hold_shift_FF ] && count=50000
        for _ in $(seq "$count"); do
            index=$((index + 1))
            echo "eco_hold_0_net$((100000 + index))" >> "$folder/7_6_repair_$output.nets.txt"
        done
    done
}

failed=0
for case_name in "delay cells" "none"; do
    folder="$work/${case_name// /_}"
    write_lists "$folder/lists" "$case_name"
    mkdir -p "$folder/build"
    cat "$folder"/lists/*.nets.txt > "$folder/nets.txt"
    REPAIR_TEST_TECH_LEF="$tech_lef" REPAIR_TEST_NETS="$folder/nets.txt" REPAIR_TEST_DB="$folder/build/6_4_route.odb" \
        openroad -no_init -exit "$here/make_db.tcl" > "$folder/make_db.log" 2>&1 || fail "no test database, see $folder/make_db.log"
    listed=$(grep -c . "$folder/nets.txt" || true)
    if REPAIR_TEST_LISTS="$folder/lists" OPENROAD="bash $here/openroad_stub.sh" \
            bash "$script" "$folder/build" > "$folder/repair.log" 2>&1 \
            && grep -q "^eco_routed: PASS $listed listed nets routed" "$folder/repair.log" \
            && grep -q "^eco_repair.sh: passed" "$folder/repair.log"; then
        echo "check_repair_routes: PASS $case_name, $listed listed nets routed"
    else
        grep -E "FAIL|eco_routed|route_stub" "$folder/repair.log" | sed -n 1,12p
        echo "check_repair_routes: FAIL $case_name, see $folder/repair.log"
        failed=$((failed + 1))
    fi
done
[ "$failed" -eq 0 ] || fail "$failed of 2 cases"
echo "check_repair_routes: PASS 2 cases"
