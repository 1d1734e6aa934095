#!/usr/bin/env bash
# Usage: answer_time.sh WORK SOURCE RELEASE_STOP_CONTROL COMMAND..., where SOURCE is the patched
# copy of the sources, RELEASE_STOP_CONTROL the stop control of release 4.0 and COMMAND
# LIST --top tb_answer_time PLUSARGS simulates
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL answer time: $*"
    exit 1
}

(($# >= 4)) || fail "usage: $0 WORK SOURCE RELEASE_STOP_CONTROL COMMAND..."
work=$1
source=$2
release_stop_control=$3
shift 3
simulate=("$@")
list=$source/tests/unit/answer/answer_time.f
stop_control=$source/rtl/cross/stop_control.sv
ahb_slave=$source/rtl/cross/ahb_slave.sv
[[ -f $list ]] || fail "no file list $list"
for file in "$source/tests/unit/answer/sync_bit_late.sv" "$stop_control" "$ahb_slave"; do
    grep -q "^$file$" "$list" || fail "$list does not name $file"
done
grep -q "^$source/rtl/lib/sync_bit.sv$" "$list" && fail "$list names the synchronizer of the RTL"
grep -q "hold_high <= HOLD_CYCLES\[4\];" "$stop_control" || fail "the stop control of $source has no fifth hold bit"
grep -q "\.KEEP_CYCLES  (4)" "$source/rtl/core/search_control.sv" \
    || fail "the search control of $source does not keep its memory for four cycles, as the stand-in does"
grep -q "localparam int HOLD_CYCLES = 15;" "$release_stop_control" \
    || fail "$release_stop_control is not the stop control with the 15-cycle hold"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# run NAME EXPECTED PLUSARGS [ORIGINAL REPLACEMENT]
# EXPECTED is "pass", or the failing cases that the run must give and no others, each
# "PERIOD: KIND" and joined by "; ". REPLACEMENT takes the place of ORIGINAL in the file list.
run() {
    local name=$1 expected=$2 plusargs=$3 original=${4:-} replacement=${5:-}
    local dir=$work/$name
    local log=$dir/run.log
    local status found planned periods
    mkdir -p "$dir"
    if [[ -n $replacement ]]; then
        sed "s|^$original$|$replacement|" "$list" > "$dir/files.f"
        grep -q "^$replacement$" "$dir/files.f" || fail "$name: the file list does not name $replacement"
    else
        cp "$list" "$dir/files.f"
    fi

    # shellcheck disable=SC2086
    timeout "${SIM_TIMEOUT:-600}" "${simulate[@]}" "$dir/files.f" --top tb_answer_time $plusargs 2>&1 \
        | head -c 20M > "$log"
    status=${PIPESTATUS[0]}
    ((status != 124)) || fail "$name: no end within ${SIM_TIMEOUT:-600} s, see $log"
    planned=$(sed -n -E 's/^tb_answer_time: ([0-9]+) core periods$/\1/p' "$log")
    periods=$(grep -c "^core_clk [0-9.]* ns: [0-9]* reads of a stopped core" "$log")
    [[ -n $planned ]] && ((periods == planned && periods > 0)) \
        || fail "$name: $periods of ${planned:-no} core periods ran to their end, see $log"
    if grep -q "FAIL tb_answer_time" "$log"; then
        grep -q -E "FAIL tb_answer_time: [0-9]+ errors" "$log" || fail "$name: $(grep -m 1 "FAIL tb_answer_time" "$log")"
    fi

    found=$(sed -n -E 's/^ERROR [0-9.]+ ns core_clk ([0-9.]+) ns: ([^,]*).*/\1: \2/p' "$log" \
        | sort -u | paste -s -d ';' - | sed 's/;/; /g')
    if [[ $expected == pass ]]; then
        ((status == 0)) && grep -q "^PASS tb_answer_time" "$log" || fail "$name: the bench did not pass ($found), see $log"
        echo "$name: passed"
    else
        grep -q -E "FAIL tb_answer_time: [0-9]+ errors" "$log" || fail "$name: no failing verdict, see $log"
        ((status != 0)) || fail "$name: the bench failed with status 0, see $log"
        [[ $found == "$expected" ]] || fail "$name: failed with ($found), not with ($expected), see $log"
        echo "$name: failed as expected, $(grep -m 1 "FAIL tb_answer_time" "$log" | sed 's/.*: //') ($found)"
    fi
    grep "^core_clk" "$log" | sed 's/^/    /'
}

run patched pass ""

# the stop control of release 4.0 with the new port left open: its 15-cycle hold ends too early
# at 128 MHz, and at 160 MHz the gate closes between two accesses of a row
release=$work/release/stop_control.sv
mkdir -p "$work/release"
sed 's/^    input  logic                  clk,$/&\n    input  logic                  gated_clk,/' "$release_stop_control" > "$release"
grep -q "^    input  logic                  gated_clk,$" "$release" || fail "no gated_clk port added to $release"
run release-hold-128MHz "7.8125: root gate closed before the hold ran out" "+period_ns=7.8125" "$stop_control" "$release"
run release-hold-160MHz "6.2500: root gate closed before the hold ran out; 6.2500: root gate closed between the two accesses" \
    "+period_ns=6.25" "$stop_control" "$release"

# A table answer three core cycles later than the slowest unit's passes the timeout at 128 MHz.
# Two cycles later is release 4.0's keep of six cycles, which still answers in time there.
run late-table "7.8125: table read ended in ERROR" "+table_delay=3"
run release-keep pass "+table_delay=2"

# a timeout one fabric cycle later ends the access to a stopped core in its 17th cycle
late_timeout=$work/late-timeout/ahb_slave.sv
mkdir -p "$work/late-timeout"
sed "s/localparam logic \[3:0\] TIMEOUT_COUNT = 4'd13;/localparam logic [3:0] TIMEOUT_COUNT = 4'd14;/" "$ahb_slave" > "$late_timeout"
grep -q "TIMEOUT_COUNT = 4'd14;" "$late_timeout" || fail "timeout not moved in $late_timeout"
run late-timeout "7.8125: stopped core" "+period_ns=7.8125" "$ahb_slave" "$late_timeout"
echo "PASS answer time"
