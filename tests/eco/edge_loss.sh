#!/usr/bin/env bash
# Arguments: WORK, the design file of the patched copy, an RTL file list, then the command that
# simulates a file list, called as COMMAND LIST --top ortler_nbm_tb PLUSARGS. Passes only when
# the patched bench's stop_restart run fails on that RTL through a single lost smp_clk edge.
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL edge loss: $*"
    exit 1
}

if (($# < 4)); then
    fail "usage: $0 WORK DESIGN RTL_LIST COMMAND..."
fi
work=$1
design=$2
rtl_list=$3
shift 3
[[ -f $design ]] || fail "no design file $design"
[[ -f $rtl_list ]] || fail "no RTL list $rtl_list"
mkdir -p "$work" || fail "cannot make $work"

{
    tests/kit_models.sh
    echo "-f $rtl_list"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"
} > "$work/files.f" || fail "no file list"

log=$work/stop_restart.log
limit=${SIM_TIMEOUT:-600}
timeout "$limit" "$@" "$work/files.f" --top ortler_nbm_tb +test=stop_restart +period_ns=7.8125 > "$log" 2>&1
status=$?

# the run must reach its verdict, and its first error must be a kept capture after one lost edge
kept="reported as [0-9a-f]{16} without a new tune"
first=$(grep -m 1 "^BENCH FAIL at" "$log")
if ((status == 124)); then
    fail "no end within $limit s, see $log"
elif ((status != 0)); then
    tail -5 "$log"
    fail "simulation ended with $status, see $log"
elif ! grep -q "^test stop_restart" "$log"; then
    fail "the run did not start, see $log"
elif grep -q "^BENCH PASS" "$log"; then
    fail "the run passed, so the RTL saw every lost edge"
elif ! grep -q -E "^BENCH FAIL: ([0-9]+ errors|stopped after [0-9]+ errors)$" "$log"; then
    fail "no verdict line, see $log"
elif grep -q "watchdog in" "$log"; then
    fail "the run hung: $(grep -m 1 "watchdog in" "$log")"
elif ! grep -q -E "^BENCH FAIL at [0-9.]+ ns: edge loss of search [0-9]+ \(beam [0-9]+, 1 rising edge of smp_clk removed at sample [0-9]+\): $kept$" <<< "$first"; then
    fail "the first error is not a single lost edge: $first"
elif grep -E "$kept" "$log" | grep -q -v "1 rising edge of"; then
    fail "a capture that lost more than one edge was kept: $(grep -E "$kept" "$log" | grep -v -m 1 "1 rising edge of")"
fi
echo "$first"
echo "PASS edge loss: $(grep -c -E "$kept" "$log") captures kept after a single lost edge before the run ended"
