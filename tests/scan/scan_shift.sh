#!/usr/bin/env bash
# Arguments: NETLIST CHAINS WORK, then the command that simulates a file list, which is
# called as COMMAND LIST --top tb_scan_shift.
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

if (($# < 4)); then
    fail "usage: $0 NETLIST CHAINS WORK COMMAND..."
fi
netlist=$1
chains=$2
work=$3
shift 3
for input in "$netlist" "$chains"; do
    [[ -f $input ]] || fail "no file $input"
done
mkdir -p "$work" || fail "cannot make $work"

# chain map, and the count of scan flip-flops against the netlist
python3 tests/scan/scan_chains.py "$netlist" "$chains" "$work/scan_chain_map.sv" > "$work/chains.log" 2>&1
status=$?
grep -E "^(scan flip-flops|FAIL)" "$work/chains.log"
if ((status != 0)); then
    tail -5 "$work/chains.log"
    fail "the chain file does not match the netlist"
fi

{
    tests/kit_models.sh
    echo "$netlist"
    echo "$work/scan_chain_map.sv"
    echo tests/scan/tb_scan_shift.sv
} > "$work/files.f" || fail "no file list"

limit=${SIM_TIMEOUT:-900}
start=$SECONDS
timeout "$limit" "$@" "$work/files.f" --top tb_scan_shift > "$work/sim.log" 2>&1
status=$?
elapsed=$((SECONDS - start))
grep -E "^(chain|FAIL|PASS)" "$work/sim.log"
if ((status == 124)); then
    fail "no end within $limit s, see $work/sim.log"
elif ((status != 0)); then
    grep -v -E "^(chain|FAIL|PASS) " "$work/sim.log" | tail -5
    fail "simulation ended with $status after $elapsed s, see $work/sim.log"
elif grep -q "^FAIL" "$work/sim.log" || ! grep -q "^PASS tb_scan_shift" "$work/sim.log"; then
    fail "no pass line in $work/sim.log"
fi
echo "PASS scan shift: $netlist against $chains in $elapsed s"
