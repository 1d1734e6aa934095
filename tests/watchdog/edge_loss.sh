#!/usr/bin/env bash
# Usage: edge_loss.sh WORK RTL_LIST DESIGN WATCHDOG COMMAND..., where COMMAND LIST --top
# ortler_nbm_tb PLUSARGS simulates. Passes only when the stop_restart run, with the bench files and
# core period of DESIGN and that WATCHDOG written into CTRL, fails through a single lost smp_clk edge.
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL edge loss: $*"
    exit 1
}

if (($# < 5)); then
    fail "usage: $0 WORK RTL_LIST DESIGN WATCHDOG COMMAND..."
fi
work=$1
rtl_list=$2
design=$3
watchdog=$4
shift 4
[[ -f $rtl_list ]] || fail "no file list $rtl_list"
[[ -f $design ]] || fail "no design file $design"
[[ $watchdog =~ ^[0-7]$ ]] || fail "WATCHDOG $watchdog is not 0 to 7"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# the core period of the design, from its first clock
period=$(python3 -c 'import json, sys; clock = json.load(open(sys.argv[1]))["clocks"][0]
print(clock["period_ns"] if clock["port"] == "core_clk" else "")' "$design") || fail "no clocks in $design"
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "the first clock of $design is not core_clk with a period"

{
    tests/kit_models.sh
    echo "-f $rtl_list"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"
} > "$work/files.f" || fail "no file list"

log=$work/stop_restart.log
limit=${SIM_TIMEOUT:-600}
timeout "$limit" "$@" "$work/files.f" --top ortler_nbm_tb +test=stop_restart +period_ns=$period \
    +watchdog=$watchdog 2>&1 | tail -c 20M > "$log"
status=${PIPESTATUS[0]}

# the run must reach its verdict, and its first error must be a kept capture after one lost edge
kept="reported as [0-9a-f]{16} without a new tune"
first=$(grep -m 1 "^BENCH FAIL at" "$log")
if ((status == 124)); then
    fail "no end within $limit s, see $log"
elif ((status != 0)); then
    tail -5 "$log"
    fail "simulation ended with $status, see $log"
elif ! grep -q "^test stop_restart, seed [0-9]*, core_clk $(printf "%.4f" "$period") ns, WATCHDOG $watchdog$" "$log"; then
    fail "the run did not start with WATCHDOG $watchdog, see $log"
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
echo "PASS edge loss: WATCHDOG $watchdog (limit $((6 + watchdog))) at $period ns, $(grep -c -E "$kept" "$log") captures kept after a single lost edge before the run ended"
