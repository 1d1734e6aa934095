#!/usr/bin/env bash
# The argument is the Python to run the check with; python3 serves by default.
set -u
cd "$(dirname "$0")/.."
python=${1:-python3}
log=$(mktemp)
trap 'rm -f "$log"' EXIT
failed=0

expect() {
    local case=$1 status=$2 message=$3
    "$python" flow/pin_check.py check --reference tests/cases/pins_reference.txt tests/cases/$case.def > "$log" 2>&1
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

expect pins_good 0 "pin check: passed"
expect pins_moved 1 "pin rpt_valid: Metal2 (1959.9, 0) (1960.1, 1), the good case Metal2 (1955.9, 0) (1956.1, 1)"
expect pins_layer 1 "pin scan_clk: Metal4 (0, 991.52) (1, 991.72), the good case Metal3"
expect pins_die 1 "die (0, 0) (3130, 1954) um, the good case (0, 0) (3126, 1954) um"
expect pins_missing 1 "pin core_clk is missing"
expect pins_unread 1 "pin core_clk: unread statement '+ VIA Via3 ( 0 0 )'"

# a reference that is not there fails as well
if "$python" flow/pin_check.py check --reference tests/cases/pins_none.txt tests/cases/pins_good.def > "$log" 2>&1; then
    echo "FAIL pins_none: a missing reference passed"
    failed=1
else
    echo "PASS pins_none"
fi
exit $failed
