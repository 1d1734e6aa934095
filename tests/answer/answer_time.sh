#!/usr/bin/env bash
# Usage: answer_time.sh WORK STOP_CONTROL_40 STOP_CONTROL_41 COMMAND..., where STOP_CONTROL_40 is
# the stop control of release 4.0, STOP_CONTROL_41 that of release 4.1's patched sources and
# COMMAND LIST --top tb_answer_time PLUSARGS simulates
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL answer time: $*"
    exit 1
}

(($# >= 4)) || fail "usage: $0 WORK STOP_CONTROL_40 STOP_CONTROL_41 COMMAND..."
work=$1
stop_control_40=$2
stop_control_41=$3
shift 3
simulate=("$@")
list=tests/unit/answer/answer_time.f
stop_control=rtl/cross/stop_control.sv
ahb_slave=rtl/cross/ahb_slave.sv
[[ -f $list ]] || fail "no file list $list"
for file in tests/unit/answer/sync_bit_late.sv "$stop_control" "$ahb_slave"; do
    grep -q "^$file$" "$list" || fail "$list does not name $file"
done
grep -q "^rtl/lib/sync_bit.sv$" "$list" && fail "$list names the synchronizer of the RTL"
grep -q "^    localparam logic \[4:0\] HOLD_CYCLES = 5'd31;$" "$stop_control" \
    && grep -q "^    logic \[4:0\] hold;$" "$stop_control" && ! grep -q "gated_clk" "$stop_control" \
    || fail "$stop_control does not count its hold of 31 in one register on the root clock"
grep -q "\.KEEP_CYCLES  (4)" rtl/core/search_control.sv \
    || fail "the search control does not keep its memory for four cycles, as the stand-in does"
grep -q "localparam int HOLD_CYCLES = 15;" "$stop_control_40" \
    || fail "$stop_control_40 is not the stop control with the 15-cycle hold"
grep -q "hold_high <= HOLD_CYCLES\[4\];" "$stop_control_41" \
    && grep -q "^    input  logic                  gated_clk,$" "$stop_control_41" \
    || fail "$stop_control_41 is not the stop control with the fifth hold bit on the gated clock"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# run NAME EXPECTED PLUSARGS [ORIGINAL REPLACEMENT]
# EXPECTED is "pass", or the failing cases that the run must give and no others, each
# "PERIOD: KIND" and joined by "; ". REPLACEMENT takes the place of ORIGINAL in the file list.
run() {
    local name=$1 expected=$2 plusargs=$3 original=${4:-} replacement=${5:-}
    local dir=$work/$name
    local log=$dir/run.log
    local status found planned periods hold_periods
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
    hold_periods=$(grep -c "^core_clk [0-9.]* ns: [0-9]* stops in the hold with" "$log")
    [[ -n $planned ]] && ((periods == planned && hold_periods == planned && periods > 0)) \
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

run head pass ""

# The stop control of release 4.0: its 15-cycle hold ends too early at 128 MHz and after a wake on
# a blocked edge, and at 160 MHz the gate closes between two accesses of a row.
run release-40-128MHz "7.8125: blocked wake; 7.8125: root gate closed before the hold ran out" "+period_ns=7.8125" \
    "$stop_control" "$stop_control_40"
run release-40-160MHz \
    "6.2500: blocked wake; 6.2500: root gate closed before the hold ran out; 6.2500: root gate closed between the two accesses" \
    "+period_ns=6.25" "$stop_control" "$stop_control_40"

# The stop control of release 4.1, whose fifth hold bit runs on the gated clock: a wake on a blocked
# edge loads 15, and the bit left at 1 by a stop keeps the gate open afterwards. The bench has no
# gated_clk port to give, so the copy takes the bench's gated clock by its hierarchical name.
two_clock=$work/two-clock/stop_control.sv
mkdir -p "$work/two-clock"
sed -e '/^    input  logic                  gated_clk,$/d' \
    -e 's/^    localparam logic \[4:0\] HOLD_CYCLES = 5.d31;$/&\n    wire gated_clk = tb_answer_time.core_gated_clk;/' \
    "$stop_control_41" > "$two_clock"
grep -q "^    wire gated_clk = tb_answer_time.core_gated_clk;$" "$two_clock" && ! grep -q "input .*gated_clk" "$two_clock" \
    || fail "no bench clock for gated_clk in $two_clock"
run release-41 "6.2500: blocked wake; 6.2500: gate open after a stop in the hold" "+period_ns=6.25" \
    "$stop_control" "$two_clock"

# a hold that opens the gate while stop_ack is high
reopen=$work/reopen/stop_control.sv
mkdir -p "$work/reopen"
sed "s/^        end else if (stop_ack) begin$/&\n            gate_enable <= (hold != 5'd0);/" "$stop_control" > "$reopen"
grep -q "^            gate_enable <= (hold != 5'd0);$" "$reopen" || fail "no reopening hold in $reopen"
run hold-reopens "7.8125: gated edges during a stop in the hold; 7.8125: stopped core" "+period_ns=7.8125" \
    "$stop_control" "$reopen"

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
