#!/usr/bin/env bash
# Usage: margins.sh WORK COMMAND..., where COMMAND LIST --top tb_watchdog PLUSARGS simulates
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL watchdog margins: $*"
    exit 1
}

(($# >= 2)) || fail "usage: $0 WORK COMMAND..."
work=$1
shift
simulate=("$@")
list=tests/unit/watchdog/watchdog.f
[[ -f $list ]] || fail "no file list $list"
grep -q "^rtl/core/scheduler.sv$" "$list" || fail "$list does not name the scheduler"
grep -q -E "QUIET_LIMIT = 4'd7;" rtl/core/scheduler.sv || fail "the scheduler's limit is not 7"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# run NAME LIMIT EXPECTED [PLUSARG]
# Runs the bench on a copy of the scheduler with that limit. EXPECTED is "pass", or the failing
# cases that the run must give and no others, each "PERIOD: KIND" and joined by "; ".
run() {
    local name=$1 limit=$2 expected=$3 plusarg=${4:-}
    local dir=$work/$name
    local log=$dir/run.log
    local cases=5 status found verdict
    mkdir -p "$dir"
    cp rtl/core/scheduler.sv "$dir/scheduler.sv" || fail "$name: cannot copy the scheduler"
    tests/watchdog/set_limit.sh "$dir/scheduler.sv" "$limit" || fail "$name: limit not set"
    sed "s|^rtl/core/scheduler.sv$|$dir/scheduler.sv|" "$list" > "$dir/files.f"
    grep -q "^$dir/scheduler.sv$" "$dir/files.f" || fail "$name: the file list does not name the copy"

    timeout "${SIM_TIMEOUT:-600}" "${simulate[@]}" "$dir/files.f" --top tb_watchdog $plusarg > "$log" 2>&1
    status=$?
    ((status != 124)) || fail "$name: no end within ${SIM_TIMEOUT:-600} s, see $log"
    [[ -z $plusarg ]] || cases=1
    (($(grep -c "^core_clk [0-9.]* ns (ratio" "$log") == cases)) || fail "$name: not every case ran, see $log"

    found=$(sed -n -E 's/^ERROR [0-9.]+ ns core_clk ([0-9.]+) ns: ([^,]*).*/\1: \2/p' "$log" | sort -u | paste -s -d ';' - | sed 's/;/; /g')
    if [[ $expected == pass ]]; then
        ((status == 0)) && grep -q "^PASS tb_watchdog" "$log" || fail "$name: the bench did not pass ($found), see $log"
        verdict="passed"
    else
        verdict=$(grep -m 1 -E "FAIL tb_watchdog: [0-9]+ errors" "$log") || fail "$name: no failing verdict, see $log"
        ((status != 0)) || fail "$name: the bench failed with status 0, see $log"
        [[ $found == "$expected" ]] || fail "$name: failed with ($found), not with ($expected), see $log"
        verdict="failed as expected, $(grep -c "^ERROR" "$log") errors ($found)"
    fi
    echo "$name: $verdict"
    grep "^core_clk" "$log" | sed 's/^/    /'
}

run limit7 7 pass
run limit6 6 "5.4300: running smp_clk withdrawn; 6.2500: running smp_clk withdrawn"
run limit8 8 "6.6000: single lost edge unseen; 7.0000: single lost edge unseen; 7.2300: single lost edge unseen"
run limit7-128MHz 7 "7.8125: single lost edge unseen" +period_ns=7.8125
run limit7-184.5MHz 7 "5.4200: running smp_clk withdrawn" +period_ns=5.42
echo "PASS watchdog margins"
