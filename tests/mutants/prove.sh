#!/usr/bin/env bash
# Arguments: WORK and the RTL folder of the draw (rtl by default). Proves mutant 111 of the
# sign-off draw equal to the RTL at the ports of search_control, under the bridge's hold of its
# write data, and proves that config_regs gives that hold. Each proof also runs on a bad input and
# must fail there.
set -u
cd "$(dirname "$0")/../.."

if (($# < 1 || $# > 2)); then
    echo "FAIL usage: $0 WORK [RTL]"
    exit 1
fi
work=$1
rtl=${2:-rtl}
rm -rf "$work" && mkdir -p "$work" || { echo "FAIL cannot make $work"; exit 1; }
cp $rtl/core/search_control.sv $rtl/core/sw_port_arbiter.sv $rtl/core/config_regs.sv $rtl/lib/sync_bit.sv \
    $rtl/lib/sram_1p_256x32.sv $rtl/lib/sram_1p_512x64.sv tests/mutants/*.sv tests/mutants/*.sby "$work" \
    || { echo "FAIL cannot copy the sources"; exit 1; }

# mutant 111: table_wdata loaded when the software port is not granted
python3 tests/mutants/mutate.py $rtl/core/search_control.sv "$work/search_control_mutant.sv" \
    --module search_control_mutant \
    --change 415 "if (sw_grant) begin" "if (!sw_grant) begin table_wdata <= sw_wdata; end if (sw_grant) begin" \
    --change 416 "table_wdata <= sw_wdata;" "" || { echo "FAIL mutant 111 not written"; exit 1; }

# bad input of the bridge proof: the access fields loaded whenever the request is seen
python3 tests/mutants/mutate.py $rtl/core/config_regs.sv "$work/config_regs_loaded.sv" --module config_regs \
    --change 196 "(bridge_step == BRIDGE_IDLE) && req_sync" "req_sync" \
    || { echo "FAIL bad bridge not written"; exit 1; }

passed=0
failed=0

expect() {
    local config=$1 task=$2 status=$3
    local log=$work/${config}_$task.log
    (cd "$work" && timeout 600 sby -f "$config.sby" "$task") > "$log" 2>&1
    if grep -q "DONE ($status, rc=" "$log"; then
        passed=$((passed + 1))
        echo "PASS $config $task: $status as expected, $(grep -m 1 -o 'Elapsed clock time.*' "$log")"
    else
        failed=$((failed + 1))
        echo "FAIL $config $task: not $status (see $log)"
        grep "DONE\|summary" "$log" | tail -3
    fi
}

expect table_wdata proof PASS
expect table_wdata free_wdata FAIL
expect bridge_fields proof PASS
expect bridge_fields loaded FAIL

echo "$passed passed, $failed failed"
((failed == 0 && passed == 4))
