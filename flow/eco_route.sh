#!/usr/bin/env bash
# Route the listed nets of an ECO, and the held nets in their way
# A violation between a listed net and a held one is mended by routing the held net again too, and
# so is a held net whose pin the router finds without an access point (DRT-1231). Each attempt adds
# the held nets that the last one named.
set -uo pipefail

input=$1
nets=$2
output=$3
threads=$4
attempts=${ECO_ROUTE_ATTEMPTS:-4}
work_list=${output%.odb}.nets.txt
conflicts=${output%.odb}.conflicts.txt
attempt_log=${output%.odb}.attempt.log

cp "$nets" "$work_list"
for attempt in $(seq 1 "$attempts"); do
    echo "eco_route: attempt $attempt, $(wc -l < "$work_list") nets"
    rm -f "$conflicts"
    if ECO_ROUTE_DB=$input ECO_ROUTE_NETS=$work_list ECO_ROUTE_OUT=$output ECO_ROUTE_THREADS=$threads \
        openroad -no_init -exit flow/eco_route.tcl 2>&1 | tee "$attempt_log"; [ "${PIPESTATUS[0]}" -eq 0 ]; then
        echo "eco_route: passed on attempt $attempt with $(wc -l < "$work_list") nets"
        exit 0
    fi

    # Name the nets of pins without an access point
    pins=$(grep -o 'Pin [^ ]* does not have access point' "$attempt_log" | awk '{ print $2 }' | sort -u)
    if [ -n "$pins" ]; then
        printf '%s\n' $pins > "${output%.odb}.pins.txt"
        ROUTE_PINS=${output%.odb}.pins.txt ROUTE_DB=$input openroad -no_init -exit flow/eco_pin_nets.tcl 2>&1 \
            | awk '/^pin_nets: net / { print $3 }' >> "$conflicts"
    fi
    if [ ! -s "$conflicts" ]; then
        echo "eco_route: FAIL attempt $attempt failed with no held net to release"
        exit 1
    fi
    echo "eco_route: releasing held nets $(sort -u "$conflicts" | tr '\n' ' ')"
    sort -u "$work_list" "$conflicts" -o "$work_list"
done
echo "eco_route: FAIL no clean route in $attempts attempts"
exit 1
