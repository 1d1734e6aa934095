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
scheduler=rtl/core/scheduler.sv
[[ -f $list ]] || fail "no file list $list"
grep -q "^$scheduler$" "$list" || fail "$list does not name $scheduler"
grep -q "input  logic \[2:0\]  watchdog_extra," "$scheduler" || fail "$scheduler has no WATCHDOG port"
grep -q "assign heartbeat_lost = (quiet_cycles >= quiet_limit);" "$scheduler" \
    || fail "$scheduler does not trip when the count reaches or passes the limit"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# run NAME EXPECTED PLUSARGS [SCHEDULER]
# EXPECTED is "pass", or the failing cases that the run must give and no others, each
# "PERIOD field WATCHDOG: KIND" and joined by "; ". SCHEDULER replaces the scheduler in the list.
run() {
    local name=$1 expected=$2 plusargs=$3 replacement=${4:-}
    local dir=$work/$name
    local log=$dir/run.log
    local status found verdict cases planned
    mkdir -p "$dir"
    if [[ -n $replacement ]]; then
        sed "s|^$scheduler$|$replacement|" "$list" > "$dir/files.f"
        grep -q "^$replacement$" "$dir/files.f" || fail "$name: the file list does not name $replacement"
    else
        cp "$list" "$dir/files.f"
    fi

    # shellcheck disable=SC2086
    timeout "${SIM_TIMEOUT:-600}" "${simulate[@]}" "$dir/files.f" --top tb_watchdog $plusargs 2>&1 \
        | head -c 20M > "$log"
    status=${PIPESTATUS[0]}
    ((status != 124)) || fail "$name: no end within ${SIM_TIMEOUT:-600} s, see $log"
    planned=$(sed -n -E 's/^tb_watchdog: ([0-9]+) cases of core period and WATCHDOG$/\1/p' "$log")
    cases=$(grep -c "^core_clk [0-9.]* ns (ratio [0-9.]*) WATCHDOG [0-7] (limit [0-9]*):" "$log")
    [[ -n $planned ]] && ((cases == planned && cases > 0)) || fail "$name: $cases of ${planned:-no} cases ran, see $log"
    grep -q "^limit change at core_clk" "$log" || fail "$name: the limit change did not run, see $log"
    if grep -q "FAIL tb_watchdog" "$log"; then
        grep -q -E "FAIL tb_watchdog: [0-9]+ errors" "$log" || fail "$name: $(grep -m 1 "FAIL tb_watchdog" "$log")"
    fi

    found=$(sed -n -E 's/^ERROR [0-9.]+ ns core_clk ([0-9.]+) ns WATCHDOG ([0-7]): ([^,]*).*/\1 field \2: \3/p' "$log" \
        | sort -u | paste -s -d ';' - | sed 's/;/; /g')
    if [[ $expected == pass ]]; then
        ((status == 0)) && grep -q "^PASS tb_watchdog" "$log" || fail "$name: the bench did not pass ($found), see $log"
        verdict="passed, $cases cases"
    else
        grep -q -E "FAIL tb_watchdog: [0-9]+ errors" "$log" || fail "$name: no failing verdict, see $log"
        ((status != 0)) || fail "$name: the bench failed with status 0, see $log"
        [[ $found == "$expected" ]] || fail "$name: failed with ($found), not with ($expected), see $log"
        verdict="failed as expected, $(grep -m 1 "FAIL tb_watchdog" "$log" | sed 's/.*: //') ($found)"
    fi
    echo "$name: $verdict"
    grep -E "^(core_clk|limit change)" "$log" | sed 's/^/    /'
}

run fields pass ""
run field0 "5.4259 field 0: running smp_clk withdrawn; 5.4300 field 0: running smp_clk withdrawn; 6.2500 field 0: running smp_clk withdrawn" \
    "+watchdog_extra=0"
run field1 "7.8125 field 1: single lost edge unseen" "+watchdog_extra=1"
run field2 "6.6000 field 2: single lost edge unseen; 7.0000 field 2: single lost edge unseen; 7.2300 field 2: single lost edge unseen; 7.8125 field 2: single lost edge unseen" \
    "+watchdog_extra=2"
run field1-5.42ns "5.4200 field 1: running smp_clk withdrawn" "+period_ns=5.42 +watchdog_extra=1"

# a scheduler that trips only when the count equals the limit misses a limit lowered below it
equal=$work/equal/scheduler.sv
mkdir -p "$work/equal"
sed "s/assign heartbeat_lost = (quiet_cycles >= quiet_limit);/assign heartbeat_lost = (quiet_cycles == quiet_limit);/" \
    "$scheduler" > "$equal"
grep -q "(quiet_cycles == quiet_limit);" "$equal" || fail "equal compare not written into $equal"
run equal-compare "6.2500 field 4: limit change" "+period_ns=6.25" "$equal"
echo "PASS watchdog margins"
