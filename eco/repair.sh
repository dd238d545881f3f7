#!/bin/bash
# Release 1.1 timing repair: the sessions of eco/repair.tcl in order, the route of any delay cells'
# nets by eco/route.tcl, the check that each of those nets has a route (eco/routed.tcl), and the
# check of the result in every mode at every corner.
# Usage: eco/repair.sh BUILD_DIR, with OPENROAD set to the command that runs a script
set -euo pipefail
build=$1
openroad=${OPENROAD:-openroad -no_init -exit}
repair() {
  echo "eco_repair.sh: $*"
  env FLOW_BUILD_DIR="$build" "$@" $openroad eco/repair.tcl
}

rm -f "$build"/7_6_repair_*.nets.txt "$build"/6_5_eco_shift.odb
repair ECO_REPAIR_STEP=extract

# Setup first, at SS in func mode, then hold from the corner where it binds most
input=6_4_route
lists=()
for item in setup:func:SS hold:func:FF hold:func:TT hold:func:SS hold:shift:FF hold:shift:TT hold:shift:SS; do
  IFS=: read -r task mode corner <<< "$item"
  output=7_6_repair_${task}_${mode}_${corner}
  repair ECO_REPAIR_STEP=repair ECO_REPAIR_TASK=$task ECO_REPAIR_MODE="$mode" ECO_REPAIR_CORNER="$corner" \
    ECO_REPAIR_INPUT=$input ECO_REPAIR_OUTPUT=$output
  input=$output
  lists+=("$build/$output.nets.txt")
done

# Route the nets that the delay cells split, if any. grep reads the lists itself: its status is 0
# when a list names a net, 1 when all are empty, and 2 when one cannot be read.
found=0
grep -q . "${lists[@]}" || found=$?
case $found in
  0) ECO_ROUTE_INPUT="$build/$input.odb" ECO_ROUTE_OUTPUT="$build/6_5_eco_shift.odb" $openroad eco/route.tcl ;;
  1) cp "$build/$input.odb" "$build/6_5_eco_shift.odb" ;;
  *) echo "eco_repair.sh: FAIL the repair lists cannot be read"; exit 1 ;;
esac
ECO_ROUTED_DB="$build/6_5_eco_shift.odb" ECO_ROUTED_LISTS="${lists[*]}" $openroad eco/routed.tcl

# Time the result on its own extraction, one mode and corner a session
repair ECO_REPAIR_STEP=extract_final
for mode in func shift; do
  for corner in SS TT FF; do
    repair ECO_REPAIR_STEP=check ECO_REPAIR_MODE=$mode ECO_REPAIR_CORNER=$corner
  done
done
echo "eco_repair.sh: passed"
