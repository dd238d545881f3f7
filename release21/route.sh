#!/usr/bin/env bash
# Release 2.1 route with its rule check
# The change nets are routed against the held wires (release21/route.py), then the result is checked
# against the real neighbours (release21/route_check.tcl). The router checks no corner against an
# obstruction beside a pin, so markers that it missed are listed in 8_2_route.markers and left to
# sign-off's routing check, which fails on them (runs/freeze-2).
set -uo pipefail
input=$1
nets=$2
output=$3
work=$4
here=$(cd "$(dirname "$0")/.." && pwd)
openroad=${OPENROAD:-openroad -no_init -exit}

$openroad -python "$here/release21/route.py" "$input" "$nets" "$output" "$work" || exit 1
CHECK_DB=$output CHECK_NETS=$nets CHECK_WINDOW="$(cat "$work/8_2_route.window")" CHECK_REPORT=$work/8_2_route.check.rpt \
    CHECK_OUTPUT=$work/8_2_route.markers $openroad "$here/release21/route_check.tcl" > "$work/8_2_route.check.log" 2>&1 || {
    tail -n 5 "$work/8_2_route.check.log"; echo "route: FAIL the rule check did not run"; exit 1; }
grep "^route_check:" "$work/8_2_route.check.log" || { echo "route: FAIL the rule check gave no count"; exit 1; }
if [ -s "$work/8_2_route.markers" ]; then
    echo "route: markers on change nets against their real neighbours, left to sign-off:"
    cat "$work/8_2_route.markers"
fi
