#!/usr/bin/env bash
# Arguments: WORK, then the command that simulates a file list, called as COMMAND LIST --top
# tb_peak_port PLUSARGS. Runs the peak merge's software port against a model of the peak table
# through sweeps and merge writes, with the memory wrappers' assertions, then spoilt copies of
# it, each of which must fail.
set -u
cd "$(dirname "$0")/../../.."

if (($# < 2)); then
    echo "FAIL usage: $0 WORK COMMAND..."
    exit 1
fi
work=$1
shift
run=("$@")
rm -rf "$work" && mkdir -p "$work" || { echo "FAIL cannot make $work"; exit 1; }

models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
    [[ -f $models/$model.v ]] || { echo "FAIL no model $models/$model.v"; exit 1; }
done
for file in rtl/lib/sram_1p_512x64.sv rtl/core/peak_select.sv rtl/core/peak_merge.sv; do
    [[ -f $file ]] || { echo "FAIL no $file"; exit 1; }
done

file_list() {
    printf '%s\n' +define+FUNCTIONAL rtl/lib/clock_gate.sv tests/unit/cross/sg13g2_slgcp_1.sv \
        "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        rtl/lib/sram_1p_512x64.sv rtl/core/peak_select.sv "$1" tests/unit/peak/tb_peak_port.sv
}

# a copy of the peak merge with one line changed
mutate() {
    local name=$1 from=$2 to=$3
    mkdir -p "$work/$name"
    sed "s/$from/$to/" rtl/core/peak_merge.sv > "$work/$name/peak_merge.sv"
    if [[ $(diff rtl/core/peak_merge.sv "$work/$name/peak_merge.sv" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        return 1
    fi
    file_list "$work/$name/peak_merge.sv" > "$work/$name.f"
}

file_list rtl/core/peak_merge.sv > "$work/port.f"
mutate no_read_hold 'sw_hold <= sw_grant | (sw_go \& !sw_write);' 'sw_hold <= sw_grant;' || exit 1
mutate no_grant_hold 'sw_hold <= sw_grant | (sw_go \& !sw_write);' 'sw_hold <= sw_go \& !sw_write;' || exit 1
mutate short_sweep "sweep_address != 9'd511;" "sweep_address != 9'd510;" || exit 1
mutate short_read '| read_flight\[2\];' '| read_flight[1];' || exit 1

passed=0
failed=0

# CASE LIST STATUS MESSAGE PLUSARGS: STATUS is pass or fail, MESSAGE a line that the log must hold.
# The log is held to 64 MiB, because an assertion that fails in every cycle can fill the disk.
expect() {
    local case=$1 list=$2 status=$3 message=$4
    shift 4
    local log=$work/$case.log
    timeout "${SIM_TIMEOUT:-600}" "${run[@]}" "$list" --top tb_peak_port "$@" 2>&1 | head -c 64M > "$log"
    local got=${PIPESTATUS[0]}
    local verdict=fail
    if ((got == 0)) && grep -q "^PASS tb_peak_port" "$log"; then
        verdict=pass
    fi
    if ((got == 124)); then
        echo "FAIL $case: no end, see $log"
        failed=$((failed + 1))
    elif [[ $verdict != "$status" ]]; then
        echo "FAIL $case: $verdict, expected $status (see $log)"
        grep -E "^(FAIL|compared)" "$log" | tail -3
        failed=$((failed + 1))
    elif ! grep -qE -- "$message" "$log"; then
        echo "FAIL $case: no line '$message' in $log"
        failed=$((failed + 1))
    else
        echo "PASS $case: $status, $(grep -E -m 1 -- "$message" "$log" | sed 's/^ *//')"
        passed=$((passed + 1))
    fi
}

for seed in 1 2 3 4; do
    expect "seed_$seed" "$work/port.f" pass "^compared: " "+seed=$seed"
done

expect no_read_hold "$work/no_read_hold.f" fail "read_then_idle" +seed=1
expect no_grant_hold "$work/no_grant_hold.f" fail "^FAIL cycle [0-9]+: (sweep|merge|search|after the [a-z]+): peak word" +seed=1
expect short_sweep "$work/short_sweep.f" fail "^FAIL cycle [0-9]+: after the sweep: peak word [01]\.511 " +seed=1
expect short_read "$work/short_read.f" fail "^FAIL cycle [0-9]+: [a-z ]+: peak word .* reads" +seed=1

echo "$passed passed, $failed failed"
((failed == 0 && passed == 8))
