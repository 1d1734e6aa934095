#!/usr/bin/env bash
# Arguments: WORK, then the command that simulates a file list, called as COMMAND LIST --top TOP
# PLUSARGS. Runs release 3.0's search control, configuration registers and report queue beside the
# head's on random traffic, then spoilt copies of the head's, each of which must fail.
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
tests/unit/control/release.sh "$work/release" || { echo "FAIL no release 3.0 units"; exit 1; }

kit='$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog'

# BENCH SOURCE...: the file list of a bench, with the head's sources given
file_list() {
    local bench=$1
    shift
    case $bench in
        search)
            printf '%s\n' +define+FUNCTIONAL "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
                "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
                tests/unit/cross/sg13g2_slgcp_1.sv rtl/lib/clock_gate.sv rtl/lib/sram_1p_256x32.sv \
                rtl/lib/sram_1p_512x64.sv rtl/core/sw_port_arbiter.sv "$@" \
                "$work/release/sram_1p_512x64_release.sv" "$work/release/sw_port_arbiter_release.sv" \
                "$work/release/search_control_release.sv" ;;
        config)
            printf '%s\n' rtl/lib/sync_bit.sv tests/unit/cross/sg13g2_slgcp_1.sv rtl/lib/clock_gate.sv "$@" \
                "$work/release/config_regs_release.sv" ;;
        report)
            printf '%s\n' tests/unit/cross/sg13g2_slgcp_1.sv rtl/lib/clock_gate.sv "$@" \
                "$work/release/report_out_release.sv" ;;
    esac
    echo "tests/unit/control/tb_${bench}_match.sv"
}

# NAME BENCH FILE FROM TO: a copy of the head's FILE with one line changed
spoil() {
    local name=$1 bench=$2 file=$3 from=$4 to=$5
    mkdir -p "$work/$name"
    sed "s/$from/$to/" "$file" > "$work/$name/$(basename "$file")"
    if [[ $(diff "$file" "$work/$name/$(basename "$file")" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        exit 1
    fi
    file_list "$bench" "$work/$name/$(basename "$file")" > "$work/$name.f"
}

file_list search rtl/core/search_control.sv > "$work/search.f"
file_list config rtl/core/config_regs.sv > "$work/config.f"
file_list report rtl/core/report_out.sv > "$work/report.f"

# an even hypothesis taken from the read register like the odd one after it
spoil search_reuse search rtl/core/search_control.sv \
    'assign hyp_reuse = load_hyp\[0\] & hyp_flight_valid\[0\];' 'assign hyp_reuse = hyp_flight_valid[0];'
# the halves of a hypothesis word swapped
spoil search_halves search rtl/core/search_control.sv \
    'lane_inc <= hyp_flight_high\[3\] ? hyp_rdata\[63:32\] : hyp_rdata\[31:0\];' \
    'lane_inc <= hyp_flight_high[3] ? hyp_rdata[31:0] : hyp_rdata[63:32];'
# a software read of hyp_mem answered a cycle before its word is in the read register
spoil search_early search rtl/core/search_control.sv \
    'sw_read_hyp ? sw_read_flight\[3\] : sw_read_flight\[2\]' 'sw_read_hyp ? sw_read_flight[2] : sw_read_flight[2]'
# table reads of hyp_mem in back-to-back cycles
spoil search_back_to_back search rtl/core/search_control.sv \
    '(hyp_reuse | (!sw_hyp_next \& !sw_hyp \& !hyp_reading))' '(hyp_reuse | (!sw_hyp_next \& !sw_hyp))'
# a table read in the cycle before a software access
spoil search_unannounced search rtl/core/search_control.sv \
    '(hyp_reuse | (!sw_hyp_next \& !sw_hyp \& !hyp_reading))' '(hyp_reuse | (!sw_hyp \& !hyp_reading))'
# peak and history answers swapped
spoil config_units config rtl/core/config_regs.sv \
    "memory_unit <= peak_window ? 2'd1 : hist_window ? 2'd2 : 2'd0;" \
    "memory_unit <= peak_window ? 2'd2 : hist_window ? 2'd1 : 2'd0;"
# a register read answered while stopping
spoil config_stopping config rtl/core/config_regs.sv \
    'assign register_answer = (bridge_step == BRIDGE_DECODE) \&\& !stopping \&\& register_window;' \
    'assign register_answer = (bridge_step == BRIDGE_DECODE) \&\& register_window;'
# a pushed report sent ahead of waiting ones
spoil report_order report rtl/core/report_out.sv \
    'rpt_stored <= waiting_any ? head : stored(report_data);' 'rpt_stored <= push ? stored(report_data) : head;'
# the output register held full although rpt_ready took its report
spoil report_ready report rtl/core/report_out.sv \
    'rpt_valid <= rpt_ready ? offer : valid_held;' 'rpt_valid <= valid_held;'

passed=0
failed=0

# CASE LIST TOP STATUS MESSAGE PLUSARGS: STATUS is pass or fail, MESSAGE a line that the log must hold
expect() {
    local case=$1 list=$2 top=$3 status=$4 message=$5
    shift 5
    local log=$work/$case.log
    timeout "${SIM_TIMEOUT:-900}" "${run[@]}" "$list" --top "$top" "$@" > "$log" 2>&1
    local got=$?
    local verdict=fail
    if ((got == 0)) && grep -q "^PASS $top" "$log"; then
        verdict=pass
    fi
    if ((got == 124)); then
        echo "FAIL $case: no end, see $log"
        failed=$((failed + 1))
    elif [[ $verdict != "$status" ]]; then
        echo "FAIL $case: $verdict, expected $status (see $log)"
        grep -E "^(FAIL|ERROR)" "$log" | head -3
        failed=$((failed + 1))
    elif ! grep -qE -- "$message" "$log"; then
        echo "FAIL $case: no line '$message' in $log"
        failed=$((failed + 1))
    else
        echo "PASS $case: $status, $(grep -E -m 1 -- "$message" "$log" | sed 's/^ *//')"
        passed=$((passed + 1))
    fi
}

for seed in 1 2 3; do
    expect "search_$seed" "$work/search.f" tb_search_match pass "^[0-9]+ searches" "+seed=$seed" +searches=60
    grep "^stream" "$work/search_$seed.log"
done
for seed in 1 2; do
    expect "search_quiet_$seed" "$work/search.f" tb_search_match pass "^[0-9]+ searches" "+seed=$seed" +searches=60 \
        +quiet=1
    grep "^stream" "$work/search_quiet_$seed.log"
done
for seed in 1 2 3; do
    expect "config_$seed" "$work/config.f" tb_config_match pass "^[0-9]+ answers" "+seed=$seed" +accesses=6000
    expect "report_$seed" "$work/report.f" tb_report_match pass "^[0-9]+ cycles" "+seed=$seed" +cycles=40000
done

expect search_reuse "$work/search_reuse.f" tb_search_match fail "^ERROR (loads|second pass)" +seed=1 +searches=60
expect search_halves "$work/search_halves.f" tb_search_match fail "^ERROR (loads|second pass)" +seed=1 +searches=20
expect search_early "$work/search_early.f" tb_search_match fail "^ERROR software read answers" +seed=1 +searches=20
expect search_back_to_back "$work/search_back_to_back.f" tb_search_match fail "read_then_idle" +seed=1 +searches=20
expect search_unannounced "$work/search_unannounced.f" tb_search_match fail "software_slot_free" +seed=1 +searches=20
expect config_units "$work/config_units.f" tb_config_match fail "^FAIL tb_config_match: .*[1-9][0-9]* mismatching" +seed=1
expect config_stopping "$work/config_stopping.f" tb_config_match fail "^FAIL tb_config_match: [1-9]" +seed=1
expect report_order "$work/report_order.f" tb_report_match fail "^FAIL tb_report_match: [1-9]" +seed=1
expect report_ready "$work/report_ready.f" tb_report_match fail "^FAIL tb_report_match: [1-9]" +seed=1

echo "$passed passed, $failed failed"
((failed == 0 && passed == 20))
