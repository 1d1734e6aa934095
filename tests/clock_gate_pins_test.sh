#!/usr/bin/env bash
# The argument is the Python to run the step with.
set -u
cd "$(dirname "$0")/.."
python=${1:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

expect() {
    local case=$1 mode=$2 status=$3 message=$4
    [[ -f tests/cases/$case.v ]] && cp tests/cases/$case.v "$work/$case.v"
    "$python" tools/clock_gate_pins.py --netlist "$work/$case.v" --test-port scan_en \
        --keep u_clock_reset.u_core_gate.u_gate=test_mode $mode > "$work/log" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $case $mode: exit $got, expected $status"
        tail -3 "$work/log"
        failed=1
    elif ! grep -qE -- "$message" "$work/log"; then
        echo "FAIL $case $mode: no line matching '$message'"
        failed=1
    else
        echo "PASS $case $mode: $message"
    fi
}

# bad netlists
expect clock_gates_tied --check 1 "SCE on _5_, not on scan_en"
expect clock_gates_on_test_mode --check 1 "SCE on _1_, not on scan_en"
expect clock_gates_no_test_pin "" 1 "1 gates without a test pin"
expect clock_gates_root_moved "" 1 "u_clock_reset.u_core_gate.u_gate: SCE on scan_en, not on test_mode"
expect clock_gates_missing --check 1 "clock_gates_missing.v: missing"

# a root gate whose test pin comes through a pair of inverters
expect clock_gates_inverted_root --check 0 "ok, 1 gates on scan_en"

# the step mends what synthesis writes, and the result passes the check
expect clock_gates_tied "" 0 "ok, 1 gates on scan_en, 2 to 2 registers each, 1 kept, 1 test pins moved, 1 tie cells dropped"
"$python" tools/clock_gate_pins.py --netlist "$work/clock_gates_tied.v" --test-port scan_en \
    --keep u_clock_reset.u_core_gate.u_gate=test_mode --check > "$work/log" 2>&1
if [[ $? -ne 0 ]] || grep -q "_tielo" "$work/clock_gates_tied.v" || ! grep -q "\.SCE(scan_en)" "$work/clock_gates_tied.v"; then
    echo "FAIL clock_gates_tied: the mended netlist does not pass the check"
    failed=1
else
    echo "PASS clock_gates_tied: the mended netlist passes the check"
fi
exit $failed
