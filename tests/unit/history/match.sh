#!/usr/bin/env bash
# Arguments: WORK, then the command that simulates a file list, called as COMMAND LIST --top
# tb_history_match PLUSARGS. Runs the history unit beside release 3.0's on random searches,
# software accesses and resets, then on bad inputs, each of which must fail.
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
tests/unit/history/release.sh "$work/release" || { echo "FAIL no release history unit"; exit 1; }
tests/kit_models.sh > "$work/kit.f" || { echo "FAIL no kit models"; exit 1; }

file_list() {
    local unit=$1
    cat "$work/kit.f"
    printf '%s\n' rtl/lib/sram_1p_256x64.sv rtl/core/sw_port_arbiter.sv "$unit"
    for name in sram_1p_256x64 sw_port_arbiter history; do
        echo "$work/release/${name}_release.sv"
    done
    echo tests/unit/history/tb_history_match.sv
}

# a copy of the unit with one line changed
mutate() {
    local name=$1 from=$2 to=$3
    mkdir -p "$work/$name"
    sed "s/$from/$to/" rtl/core/history.sv > "$work/$name/history.sv"
    if [[ $(diff rtl/core/history.sv "$work/$name/history.sv" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        return 1
    fi
    file_list "$work/$name/history.sv" > "$work/$name.f"
}

file_list rtl/core/history.sv > "$work/history.f"
mutate remainder 'filter_high\[m\] & low_above' 'filter_high[m] | low_above' || exit 1
mutate unsigned_top 'signed.(mem_rdata\[2\]\[63:56\]) > signed.(new_state\[2\]\[63:56\])' \
    'mem_rdata[2][63:56] > new_state[2][63:56]' || exit 1
mutate scan_early 'filter_busy_next & (filter_chunk_next' 'filter_busy_next \& (filter_chunk' || exit 1
mutate first_kept "first_update\[m\] ? 64'd0 : old_state\[m\]" 'old_state[m]' || exit 1

passed=0
failed=0

# CASE LIST STATUS MESSAGE PLUSARGS: STATUS is pass or fail, MESSAGE a line that the log must hold
expect() {
    local case=$1 list=$2 status=$3 message=$4
    shift 4
    local log=$work/$case.log
    timeout "${SIM_TIMEOUT:-600}" "${run[@]}" "$list" --top tb_history_match "$@" > "$log" 2>&1
    local got=$?
    local verdict=fail
    if ((got == 0)) && grep -q "^PASS tb_history_match" "$log"; then
        verdict=pass
    fi
    if ((got == 124)); then
        echo "FAIL $case: no end, see $log"
        failed=$((failed + 1))
    elif [[ $verdict != "$status" ]]; then
        echo "FAIL $case: $verdict, expected $status (see $log)"
        grep -E "FAIL|mismatches" "$log" | tail -3
        failed=$((failed + 1))
    elif ! grep -qE -- "$message" "$log"; then
        echo "FAIL $case: $status, but without the line '$message' (see $log)"
        failed=$((failed + 1))
    else
        echo "PASS $case: $status as expected, $(grep -m 1 "cycles compared" "$log")"
        passed=$((passed + 1))
    fi
}

# every stream at the release's latency: the unit adds no cycle to any of them
offsets=(+report_offset=0 +sweep_offset=0 +answer_offset=0)
for seed in 1 2 3 4 5 6 7 8; do
    expect "seed$seed" "$work/history.f" pass "^PASS tb_history_match" +searches=2000 +seed=$seed "${offsets[@]}"
done

# a latency that the unit does not have, and copies with one fault each
expect late_report "$work/history.f" fail "^FAIL cycle [0-9]+: report" +searches=200 +report_offset=1
expect remainder "$work/remainder.f" fail "FAIL tb_history_match: [1-9][0-9]* mismatches" +searches=2000
expect unsigned_top "$work/unsigned_top.f" fail "FAIL tb_history_match: [1-9][0-9]* mismatches" +searches=2000
expect scan_early "$work/scan_early.f" fail "FAIL tb_history_match: [1-9][0-9]* mismatches" +searches=2000
expect first_kept "$work/first_kept.f" fail "FAIL tb_history_match: [1-9][0-9]* mismatches" +searches=2000

echo "$passed passed, $failed failed"
((failed == 0 && passed == 13))
