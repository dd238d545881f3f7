#!/usr/bin/env bash
# Sign-off verdict gate
set -uo pipefail
cd "$(dirname "$0")/.."

name=${1:-}
log=${2:-}
allowed=${3:-PASS}

fail() {
    echo "signoff_verdict: FAIL $name, $*"
    exit 1
}

# Check the arguments
if [ -z "$name" ] || [ -z "$log" ]; then
    echo "signoff_verdict: usage: signoff_verdict.sh NAME LOG [VERDICTS]"
    exit 1
fi

# Read the run's last line
echo "signoff_verdict: $name, verdict from the last line of $log"
[ -f "$log" ] || fail "no log $log"
[ -s "$log" ] || fail "the log $log is empty"
last=$(tail -n 1 "$log")

# Accept the allowed verdicts of this configuration alone, SIGNOFF PASS unless told otherwise
# OPEN and PARTIAL exit 0 like PASS, so the verdict word decides and not the exit status.
read -r word verdict subject _ <<< "$last"
if [ "${word:-}" != "SIGNOFF" ]; then
    fail "the last line is no verdict: $last"
fi
if [[ ",$allowed," != *",${verdict:-none},"* ]]; then
    fail "sign-off reads SIGNOFF ${verdict:-(none)}, and only SIGNOFF ${allowed//,/ or } is accepted here"
fi
# The name ends in a colon, or stands before "(not signed off):" in an OPEN verdict
if [ "${subject%:}" != "$name" ]; then
    fail "the verdict is for ${subject%:}, not $name: $last"
fi
echo "signoff_verdict: PASS $name reads SIGNOFF $verdict"
