#!/usr/bin/env bash
# The arguments are the command that simulates a file list, as tests/scan/scan_shift.sh takes it.
set -u
cd "$(dirname "$0")/.."
if (($# == 0)); then
    echo "FAIL no simulator command given"
    exit 1
fi
run=("$@")
netlist=${NETLIST:-build/pnr/place.v}
chains=${CHAINS:-build/pnr/scan_chains.txt}
work=${WORK:-build/checks/scan_test}
mkdir -p "$work"
failed=0

expect() {
    local case=$1 status=$2 message=$3 case_netlist=$4 case_chains=$5
    local log=$work/$case.log
    tests/scan/scan_shift.sh "$case_netlist" "$case_chains" "$work/$case" "${run[@]}" > "$log" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $case: exit $got, expected $status"
        tail -5 "$log"
        failed=1
    elif ! grep -qF -- "$message" "$log"; then
        echo "FAIL $case: no line '$message' in $log"
        failed=1
    else
        echo "PASS $case: $(grep -F -m 1 -- "$message" "$log")"
    fi
}

# faulty copies
python3 tests/scan/break_scan.py swap "$netlist" "$chains" "$work/swapped.v" --chain 3 --position 500 \
    && python3 tests/scan/break_scan.py move "$chains" "$work/moved.txt" --chain 4 \
    && python3 tests/scan/break_scan.py count "$chains" "$work/count.txt" --chain 7 \
    || { echo "FAIL no faulty copies"; exit 1; }

expect good 0 "PASS scan shift" "$netlist" "$chains"
expect swapped 1 "FAIL chain 3: register 500" "$work/swapped.v" "$chains"
expect moved 1 "FAIL chain 4: scan_out" "$netlist" "$work/moved.txt"
expect count 1 "FAIL  chain 7 gives 1116 registers and lists 1115" "$netlist" "$work/count.txt"
expect missing 1 "FAIL scan shift: no file" "$work/none.v" "$chains"
SIM_TIMEOUT=1 expect hung 1 "FAIL scan shift: no end within 1 s" "$netlist" "$chains"
exit $failed
