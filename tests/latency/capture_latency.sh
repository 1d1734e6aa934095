#!/usr/bin/env bash
# Arguments: WORK, then the command that simulates a file list, which is called as
# COMMAND LIST --top tb_capture_latency PLUSARGS. LATENCY_PLUSARGS adds plusargs to the run
# (+limit_ns=R, +captures=N), and RTL_LIST names another RTL file list. The core period is
# the first clock's in design.json.
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL capture latency: $*"
    exit 1
}

if (($# < 2)); then
    fail "usage: $0 WORK COMMAND..."
fi
work=$1
shift
mkdir -p "$work" || fail "cannot make $work"

{
    tests/kit_models.sh
    echo "-f ${RTL_LIST:-rtl/files.f}"
    echo tests/latency/tb_capture_latency.sv
} > "$work/files.f" || fail "no file list"

period=$(${PYTHON:-python3} -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || fail "no period of the first clock in design.json"
read -r -a plusargs <<< "+period_ns=$period ${LATENCY_PLUSARGS:-}"
limit=${SIM_TIMEOUT:-900}
start=$SECONDS
timeout "$limit" "$@" "$work/files.f" --top tb_capture_latency "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
elapsed=$((SECONDS - start))
grep -E "^(capture|info|latency|FAIL|PASS) " "$work/sim.log"
if ((status == 124)); then
    fail "no end within $limit s, see $work/sim.log"
elif ((status != 0)); then
    grep -v -E "^(capture|info|latency|FAIL|PASS) " "$work/sim.log" | tail -5
    fail "simulation ended with $status after $elapsed s, see $work/sim.log"
elif grep -q "^FAIL" "$work/sim.log" || ! grep -q "^PASS tb_capture_latency" "$work/sim.log"; then
    fail "no pass line in $work/sim.log"
fi
echo "PASS capture latency: $(grep -m 1 "^latency worst" "$work/sim.log") in $elapsed s"
