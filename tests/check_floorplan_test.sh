#!/usr/bin/env bash
# The arguments are the command that runs a layout Tcl script; OpenROAD serves by default.
set -u
cd "$(dirname "$0")/.."
run=("$@")
if ((${#run[@]} == 0)); then
    run=(openroad -no_splash -exit)
fi
checks="outline macros pins layers"
log=$(mktemp)
trap 'rm -f "$log"' EXIT
failed=0

expect() {
    local case=$1 status=$2 message=$3
    DEF=tests/cases/$case.def CHECKS=$checks "${run[@]}" flow/check_floorplan.tcl > "$log" 2>&1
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

expect floorplan_good 0 "floorplan check: passed"
expect floorplan_rotated_macro 1 "FAIL  macro cap_mem2 orientation R270, planned R0"
expect floorplan_pin_wrong_edge 1 "rpt_valid is not on the south edge"
exit $failed
