#!/usr/bin/env bash
# The argument is the Python with KLayout's module; python3 serves by default.
set -u
cd "$(dirname "$0")/.."
python=${1:-python3}
log=$(mktemp)
cases=$(mktemp -d)
trap 'rm -rf "$log" "$cases"' EXIT
failed=0

if ! "$python" tests/cases/make_layout_check_cases.py --gds "$cases"; then
    echo "FAIL the TopMetal2 cases could not be written"
    exit 1
fi

expect() {
    local case=$1 status=$2 message=$3
    "$python" flow/check_topmetal2.py "$cases/$case.gds" > "$log" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $case: exit $got, expected $status"
        tail -5 "$log"
        failed=1
    elif ! grep -qF -- "$message" "$log"; then
        echo "FAIL $case: no line '$message'"
        failed=1
    else
        echo "PASS $case"
    fi
}

expect topmetal2_clean 0 "TopMetal2 check: passed"
expect topmetal2_wide_lines 1 "FAIL  TopMetal2 shapes in metal_case: 2"
expect topmetal2_wide_lines 1 "FAIL  TM2.bR: 2 edge pairs under 5 um"
exit $failed
