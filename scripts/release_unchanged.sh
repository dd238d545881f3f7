#!/usr/bin/env bash
# Release outputs against a run of record
set -uo pipefail
cd "$(dirname "$0")/.."

FILES="1_synth.v 6_final.v 6_final.def 6_final.gds"
run=${RELEASE_RUN:-route-6}
release=${RELEASE_NAME:-release 1.0}

usage() {
    echo "release_unchanged: usage: release_unchanged.sh check DIGESTS FOLDER | write FOLDER"
    exit 1
}

# digest_of: method, file
digest_of() {
    case "$1" in
        sha256) sha256sum "$2" | cut -d' ' -f1 ;;
        sha256-undated) python3 scripts/compare_gds.py --digest "$2" | tail -n 1 ;;
    esac
}

method_of() {
    case "$1" in
        *.gds) echo sha256-undated ;;
        *) echo sha256 ;;
    esac
}

write() {
    local folder=$1 file output
    echo "# SHA-256 of $run's $release outputs, made by sha256sum and for the GDS, with its dates zeroed, by scripts/compare_gds.py --digest. Regenerate them from a build equal to $run's with ${RELEASE_RUN:+RELEASE_RUN=$run RELEASE_NAME='$release' }bash scripts/release_unchanged.sh write FOLDER > runs/$run.sha256"
    for file in $FILES; do
        [ -f "$folder/$file" ] || { echo "release_unchanged: FAIL no $folder/$file" >&2; exit 1; }
        output=$(digest_of "$(method_of "$file")" "$folder/$file")
        [[ "${output%% *}" =~ ^[0-9a-f]{64}$ ]] || { echo "release_unchanged: FAIL $file: $output" >&2; exit 1; }
        echo "$file $(method_of "$file") ${output%% *}"
    done
}

check() {
    local digests=$1 folder=$2
    echo "release_unchanged: $folder against $digests"
    [ -f "$digests" ] || { echo "release_unchanged: FAIL no digest file $digests"; exit 1; }

    # Read the digest lines
    local bad=0 line number=0 file method digest extra output
    declare -A expected
    while IFS= read -r line || [ -n "$line" ]; do
        number=$((number + 1))
        if [ "$number" -eq 1 ]; then
            [[ "$line" == "# "* ]] && continue
            echo "release_unchanged: FAIL $digests line 1 is no header"
            bad=1
            continue
        fi
        read -r file method digest extra <<< "$line"
        if [[ ! " $FILES " == *" ${file:-none} "* ]] || [ "${method:-}" != "$(method_of "$file")" ] \
            || [[ ! "${digest:-}" =~ ^[0-9a-f]{64}$ ]] || [ -n "${extra:-}" ] || [ -n "${expected[$file]:-}" ]; then
            echo "release_unchanged: FAIL $digests line $number is malformed: $line"
            bad=1
            continue
        fi
        expected[$file]=$digest
    done < "$digests"
    for file in $FILES; do
        if [ -z "${expected[$file]:-}" ]; then
            echo "release_unchanged: FAIL $digests has no digest of $file"
            bad=1
        fi
    done
    [ "$bad" -eq 0 ] || { echo "release_unchanged: FAILED, the digest file is not usable"; exit 1; }

    # Compare each file
    local failed=""
    for file in $FILES; do
        if [ ! -f "$folder/$file" ]; then
            echo "release_unchanged: FAIL $file is missing from $folder"
            failed="$failed $file"
            continue
        fi
        output=$(digest_of "$(method_of "$file")" "$folder/$file")
        digest=${output%% *}
        if [[ ! "$digest" =~ ^[0-9a-f]{64}$ ]]; then
            echo "release_unchanged: FAIL $file could not be read: ${output:-no digest}"
            failed="$failed $file"
        elif [ "$digest" != "${expected[$file]}" ]; then
            echo "release_unchanged: FAIL $file differs from $run's ($(method_of "$file") $digest, $run ${expected[$file]})"
            failed="$failed $file"
        else
            echo "release_unchanged: $file equal to $run's ($(method_of "$file"))"
        fi
    done
    if [ -n "$failed" ]; then
        echo "release_unchanged: FAILED:$failed"
        exit 1
    fi
    echo "release_unchanged: PASS, $release in $folder equals $run"
}

case "${1:-}" in
    check) [ $# -eq 3 ] || usage; check "$2" "$3" ;;
    write) [ $# -eq 2 ] || usage; write "$2" ;;
    *) usage ;;
esac
