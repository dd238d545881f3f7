#!/usr/bin/env bash
# Stands in for OpenROAD under eco/repair.sh in the repair-route test. The repair sessions copy
# their input database and write the test's list for their output; the route session runs
# route_stub.tcl; the route check, eco/routed.tcl, runs as it does in the flow.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
case "$1" in
  eco/repair.tcl)
    case "$ECO_REPAIR_STEP" in
      repair)
        cp "$FLOW_BUILD_DIR/$ECO_REPAIR_INPUT.odb" "$FLOW_BUILD_DIR/$ECO_REPAIR_OUTPUT.odb"
        cp "$REPAIR_TEST_LISTS/$ECO_REPAIR_OUTPUT.nets.txt" "$FLOW_BUILD_DIR/"
        ;;
      extract|extract_final|check) ;;
      *) echo "openroad_stub: FAIL unknown step $ECO_REPAIR_STEP"; exit 1 ;;
    esac
    ;;
  eco/route.tcl) openroad -no_init -exit "$here/route_stub.tcl" ;;
  eco/routed.tcl) openroad -no_init -exit eco/routed.tcl ;;
  *) echo "openroad_stub: FAIL unknown script $1"; exit 1 ;;
esac
