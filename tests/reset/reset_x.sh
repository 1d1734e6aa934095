#!/usr/bin/env bash
# Arguments: DESIGN WORK, then the command that simulates a file list, which is called as
# COMMAND LIST --top tb_reset_x. DESIGN is a file list (.f) of the RTL or a netlist (.v).
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL reset check: $*"
    exit 1
}

if (($# < 3)); then
    fail "usage: $0 DESIGN WORK COMMAND..."
fi
design=$1
work=$2
shift 2
[[ -f $design ]] || fail "no file $design"
mkdir -p "$work" || fail "cannot make $work"

{
    tests/kit_models.sh
    if [[ $design == *.f ]]; then
        echo "-f $design"
    else
        echo "$design"
    fi
    echo tests/reset/tb_reset_x.sv
} > "$work/files.f" || fail "no file list"

limit=${SIM_TIMEOUT:-900}
start=$SECONDS
timeout "$limit" "$@" "$work/files.f" --top tb_reset_x > "$work/sim.log" 2>&1
status=$?
elapsed=$((SECONDS - start))
grep -E "^(ok|info|FAIL|PASS|after) " "$work/sim.log"
if ((status == 124)); then
    fail "no end within $limit s, see $work/sim.log"
elif ((status != 0)); then
    grep -v -E "^(ok|info|FAIL|PASS|after) " "$work/sim.log" | tail -5
    fail "simulation ended with $status after $elapsed s, see $work/sim.log"
elif grep -q "^FAIL" "$work/sim.log" || ! grep -q "^PASS tb_reset_x" "$work/sim.log"; then
    fail "no pass line in $work/sim.log"
fi
echo "PASS reset check: $design in $elapsed s"
