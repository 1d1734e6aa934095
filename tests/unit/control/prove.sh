#!/usr/bin/env bash
# Argument: WORK. Proves the configuration registers and the report queue equal to release 3.0's
# at every output in every cycle, and proves that hyp_mem's port idles after every read under any
# inputs of the search control. Each proof also runs on a spoilt copy and must fail there.
set -u
cd "$(dirname "$0")/../../.."

if (($# != 1)); then
    echo "FAIL usage: $0 WORK"
    exit 1
fi
work=$1
rm -rf "$work" && mkdir -p "$work" || { echo "FAIL cannot make $work"; exit 1; }
tests/unit/control/release.sh "$work" || { echo "FAIL no release 3.0 units"; exit 1; }
cp rtl/core/config_regs.sv rtl/core/report_out.sv rtl/core/search_control.sv rtl/core/sw_port_arbiter.sv \
    rtl/lib/clock_gate.sv rtl/lib/sync_bit.sv tests/unit/control/*.sby tests/unit/control/gate_latch.sv \
    tests/unit/control/sram_stubs.sv tests/unit/control/*_miter.sv tests/unit/control/hyp_port.sv "$work" \
    || { echo "FAIL cannot copy the sources"; exit 1; }

# NAME FILE FROM TO: a copy of FILE named NAME with one line changed
spoil() {
    local name=$1 file=$2 from=$3 to=$4
    sed "s/$from/$to/" "$file" > "$work/$name"
    if [[ $(diff "$file" "$work/$name" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        exit 1
    fi
}

spoil config_regs_units.sv rtl/core/config_regs.sv \
    "memory_unit <= peak_window ? 2'd1 : hist_window ? 2'd2 : 2'd0;" \
    "memory_unit <= peak_window ? 2'd2 : hist_window ? 2'd1 : 2'd0;"
spoil config_regs_stopping.sv rtl/core/config_regs.sv \
    'assign register_answer = (bridge_step == BRIDGE_DECODE) \&\& !stopping \&\& register_window;' \
    'assign register_answer = (bridge_step == BRIDGE_DECODE) \&\& register_window;'
spoil report_out_order.sv rtl/core/report_out.sv \
    'rpt_stored <= waiting_any ? head : stored(report_data);' 'rpt_stored <= push ? stored(report_data) : head;'
spoil search_control_back_to_back.sv rtl/core/search_control.sv \
    '(hyp_reuse | (!sw_hyp_next \& !sw_hyp \& !hyp_reading))' '(hyp_reuse | (!sw_hyp_next \& !sw_hyp))'
spoil search_control_unannounced.sv rtl/core/search_control.sv \
    '(hyp_reuse | (!sw_hyp_next \& !sw_hyp \& !hyp_reading))' '(hyp_reuse | (!sw_hyp \& !hyp_reading))'

passed=0
failed=0

# CONFIG TASK STATUS
expect() {
    local config=$1 task=$2 status=$3
    local log=$work/${config}_$task.log
    (cd "$work" && timeout 900 sby -f "$config.sby" "$task") > "$log" 2>&1
    if grep -q "DONE ($status, rc=" "$log"; then
        passed=$((passed + 1))
        echo "PASS $config $task: $status as expected, $(grep -m 1 -o 'Elapsed clock time.*' "$log")"
    else
        failed=$((failed + 1))
        echo "FAIL $config $task: not $status (see $log)"
        grep "DONE\|summary" "$log" | tail -3
    fi
}

expect regs proof PASS
expect regs units FAIL
expect regs stopping FAIL
expect report proof PASS
expect report order FAIL
expect hyp_port proof PASS
expect hyp_port back_to_back FAIL
expect hyp_port unannounced FAIL

echo "$passed passed, $failed failed"
((failed == 0 && passed == 8))
