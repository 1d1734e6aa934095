#!/usr/bin/env bash
# Usage: edge_loss.sh WORK LIMIT COMMAND..., where COMMAND LIST --top ortler_nbm_tb PLUSARGS
# simulates. Passes only when the stop_restart run at the design's core period fails on a copy
# of the RTL with that watchdog limit through a single lost smp_clk edge.
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL edge loss: $*"
    exit 1
}

if (($# < 3)); then
    fail "usage: $0 WORK LIMIT COMMAND..."
fi
work=$1
limit_cycles=$2
shift 2
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"
cp -r rtl "$work/rtl" || fail "cannot copy the RTL"
tests/watchdog/set_limit.sh "$work/rtl/core/scheduler.sv" "$limit_cycles" || fail "limit not set"

# the core period of the design, from its first clock
period=$(python3 -c 'import json; clock = json.load(open("design.json"))["clocks"][0]
print(clock["period_ns"] if clock["port"] == "core_clk" else "")') || fail "no clocks in design.json"
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "the first clock of design.json is not core_clk with a period"

{
    tests/kit_models.sh
    sed -E "s|^(rtl/)|$work/\1|" rtl/files.f
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
} > "$work/files.f" || fail "no file list"
grep -q "^$work/rtl/core/scheduler.sv" "$work/files.f" || fail "the file list does not name the copy"

log=$work/stop_restart.log
limit=${SIM_TIMEOUT:-600}
timeout "$limit" "$@" "$work/files.f" --top ortler_nbm_tb +test=stop_restart +period_ns=$period > "$log" 2>&1
status=$?

# the run must reach its verdict, and its first error must be a kept capture after one lost edge
kept="reported as [0-9a-f]{16} without a new tune"
first=$(grep -m 1 "^BENCH FAIL at" "$log")
if ((status == 124)); then
    fail "no end within $limit s, see $log"
elif ((status != 0)); then
    tail -5 "$log"
    fail "simulation ended with $status, see $log"
elif ! grep -q "^test stop_restart, seed [0-9]*, core_clk $(printf "%.4f" "$period") ns" "$log"; then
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
echo "PASS edge loss: limit $limit_cycles at $period ns, $(grep -c -E "$kept" "$log") captures kept after a single lost edge before the run ended"
