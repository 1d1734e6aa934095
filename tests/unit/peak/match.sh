#!/usr/bin/env bash
# Arguments: WORK, then the command that simulates a file list, called as COMMAND LIST --top
# tb_peak_match PLUSARGS. Runs the peak merge beside the peak merge of release 3.0 on random
# passes and software accesses, then spoilt copies of it, each of which must fail. PEAK_RELEASE_KEEP
# gives release 3.0's software port a keep other than six cycles, to match a peak merge that
# keeps the memory for that many.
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
tests/unit/peak/release.sh "$work/release" ${PEAK_RELEASE_KEEP:+"$PEAK_RELEASE_KEEP"} \
    || { echo "FAIL no release peak merge"; exit 1; }

models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
    [[ -f $models/$model.v ]] || { echo "FAIL no model $models/$model.v"; exit 1; }
done

file_list() {
    local merge=$1 select=$2
    printf '%s\n' +define+FUNCTIONAL rtl/lib/clock_gate.sv tests/unit/cross/sg13g2_slgcp_1.sv \
        "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        rtl/lib/sram_1p_512x64.sv "$select" "$merge"
    for unit in sram_1p_512x64 sw_port_arbiter peak_select peak_merge; do
        echo "$work/release/${unit}_release.sv"
    done
    echo tests/unit/peak/tb_peak_match.sv
}

# a copy of the peak merge or its select stage with one line changed
mutate() {
    local name=$1 unit=$2 from=$3 to=$4
    mkdir -p "$work/$name"
    sed "s/$from/$to/" "rtl/core/$unit.sv" > "$work/$name/$unit.sv"
    if [[ $(diff "rtl/core/$unit.sv" "$work/$name/$unit.sv" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        return 1
    fi
    if [[ $unit == peak_merge ]]; then
        file_list "$work/$name/peak_merge.sv" rtl/core/peak_select.sv > "$work/$name.f"
    else
        file_list rtl/core/peak_merge.sv "$work/$name/peak_select.sv" > "$work/$name.f"
    fi
}

file_list rtl/core/peak_merge.sv rtl/core/peak_select.sv > "$work/peak.f"
mutate tie peak_select ') > segment(' ') >= segment(' || exit 1
mutate first_pass peak_merge 'running_valid & b_second}' 'running_valid}' || exit 1
mutate no_read_hold peak_merge 'sw_hold <= sw_grant | (sw_go \& !sw_write);' 'sw_hold <= sw_grant;' || exit 1
mutate short_read peak_merge '| read_flight\[2\];' '| read_flight[1];' || exit 1
mutate late_refusal peak_merge 'sw_refused <= sw_refuse | (sw_go \& !srst_n);' 'sw_refused <= sw_refuse;' || exit 1
mutate sweep peak_merge "sweep_address != 9'd511;" "sweep_address != 9'd510;" || exit 1
mutate unit_read peak_merge "mem_write <= 1'b1;" "mem_write <= 1'b0;" || exit 1

passed=0
failed=0

# CASE LIST STATUS MESSAGE PLUSARGS: STATUS is pass or fail, MESSAGE a line that the log must hold
expect() {
    local case=$1 list=$2 status=$3 message=$4
    shift 4
    local log=$work/$case.log
    timeout "${SIM_TIMEOUT:-600}" "${run[@]}" "$list" --top tb_peak_match "$@" > "$log" 2>&1
    local got=$?
    local verdict=fail
    if ((got == 0)) && grep -q "^PASS tb_peak_match" "$log"; then
        verdict=pass
    fi
    if ((got == 124)); then
        echo "FAIL $case: no end, see $log"
        failed=$((failed + 1))
    elif [[ $verdict != "$status" ]]; then
        echo "FAIL $case: $verdict, expected $status (see $log)"
        grep -E "^(FAIL|compared|worst)" "$log" | tail -3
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
    expect "seed_$seed" "$work/peak.f" pass "^compared: " "+seed=$seed" +searches=400
    grep -h "^worst" "$work/seed_$seed.log"
done

expect tie "$work/tie.f" fail "^FAIL cycle [0-9]+: best" +seed=1
expect first_pass "$work/first_pass.f" fail "^FAIL cycle [0-9]+: best" +seed=1
expect no_read_hold "$work/no_read_hold.f" fail "read_then_idle" +seed=1
expect short_read "$work/short_read.f" fail "^FAIL cycle [0-9]+: software read" +seed=1
expect late_refusal "$work/late_refusal.f" fail "^FAIL cycle [0-9]+: late refusal" +seed=1
expect sweep "$work/sweep.f" fail "^FAIL cycle [0-9]+: sweeping" +seed=1
expect unit_read "$work/unit_read.f" fail "software_reads_only" +seed=1

echo "$passed passed, $failed failed"
((failed == 0 && passed == 11))
