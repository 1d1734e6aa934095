#!/usr/bin/env bash
# Arguments: WORK, then the command that simulates a file list, called as COMMAND LIST --top
# tb_capture_match PLUSARGS. Runs the capture front end, the reader and their four memories
# beside those of release 3.0 on random captures, reads and software reads, then on spoilt
# copies of the new units, each of which must fail.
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
tests/unit/capture/release.sh "$work/release" || { echo "FAIL no release units"; exit 1; }
models=$(SRAM_MACROS=RM_IHPSG13_2P_512x32_c2_bm_bist tests/kit_models.sh) || { echo "FAIL no kit models"; exit 1; }

file_list() {
    local capture=$1 reader=$2
    echo "$models"
    printf '%s\n' rtl/lib/sync_bit.sv rtl/lib/sram_2p_512x32.sv "$capture" "$reader"
    for unit in sync_bit sram_2p_512x32 capture capture_reader; do
        echo "$work/release/${unit}_release.sv"
    done
    echo tests/unit/capture/tb_capture_match.sv
}

# a copy of the capture front end or the reader with one line changed
spoil() {
    local name=$1 unit=$2 from=$3 to=$4
    local source
    source=$( [[ $unit == capture ]] && echo rtl/cross/capture.sv || echo rtl/core/capture_reader.sv )
    mkdir -p "$work/$name"
    sed "s/$from/$to/" "$source" > "$work/$name/$unit.sv"
    if [[ $(diff "$source" "$work/$name/$unit.sv" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        return 1
    fi
    if [[ $unit == capture ]]; then
        file_list "$work/$name/$unit.sv" rtl/core/capture_reader.sv > "$work/$name.f"
    else
        file_list rtl/cross/capture.sv "$work/$name/$unit.sv" > "$work/$name.f"
    fi
}

file_list rtl/cross/capture.sv rtl/core/capture_reader.sv > "$work/match.f"
spoil swap_parity capture_reader 'assign bank = {buffer, index\[0\]};' 'assign bank = {buffer, !index[0]};' || exit 1
spoil no_idle capture_reader 'gap <= (index\[0\] == first_index\[0\]);' "gap <= 1'b0;" || exit 1
spoil idle_always capture_reader 'gap <= (index\[0\] == first_index\[0\]);' "gap <= 1'b1;" || exit 1
spoil write_halves capture 'write_enable\[{write_buffer, sample_count\[0\]}\]' 'write_enable[{write_buffer, sample_count[9]}]' || exit 1
spoil read_halves capture 'assign read_memory = {smp_address\[13\], smp_address\[2\]};' \
    'assign read_memory = {smp_address[13], smp_address[11]};' || exit 1

passed=0
failed=0

# CASE LIST STATUS MESSAGE PLUSARGS: STATUS is pass or fail, MESSAGE a line that the log must hold
expect() {
    local case=$1 list=$2 status=$3 message=$4
    shift 4
    local log=$work/$case.log
    timeout "${SIM_TIMEOUT:-600}" "${run[@]}" "$list" --top tb_capture_match "$@" > "$log" 2>&1
    local got=$?
    local verdict=fail
    if ((got == 0)) && grep -q "^PASS tb_capture_match" "$log" && ! grep -q "FAIL" "$log"; then
        verdict=pass
    fi
    if ((got == 124)); then
        echo "FAIL $case: no end, see $log"
        failed=$((failed + 1))
    elif [[ $verdict != "$status" ]]; then
        echo "FAIL $case: $verdict, expected $status (see $log)"
        grep -E "FAIL" "$log" | tail -3
        failed=$((failed + 1))
    elif ! grep -qE -- "$message" "$log"; then
        echo "FAIL $case: no line '$message' in $log"
        failed=$((failed + 1))
    else
        echo "PASS $case: $status, $(grep -E -m 1 -- "$message" "$log" | sed 's/^ *//')"
        passed=$((passed + 1))
    fi
}

for seed in 1 2 3 4 5 6; do
    expect "seed_$seed" "$work/match.f" pass "^PASS tb_capture_match" "+seed=$seed"
    grep -m 1 "samples compared" "$work/seed_$seed.log"
done

# the reader on the wrong macro of a pair, without the idle cycle between odd passes and with an
# idle cycle between every two passes; the front end writing or reading the halves of release 3.0
expect swap_parity "$work/swap_parity.f" fail "FAIL tb_capture_match: [1-9][0-9]* mismatching samples" +seed=1
expect no_idle "$work/no_idle.f" fail "u_cap_mem\.b_read_then_idle" +seed=1
expect idle_always "$work/idle_always.f" fail "^FAIL .*new reader gives a sample 2 cycles after the one before, expected 1 \(next pass" +seed=1
expect write_halves "$work/write_halves.f" fail "FAIL tb_capture_match: [1-9][0-9]* mismatching samples, [0-9]+ timing errors, [1-9][0-9]* software mismatches" +seed=1
expect read_halves "$work/read_halves.f" fail "FAIL tb_capture_match: 0 mismatching samples, 0 timing errors, [1-9][0-9]* software mismatches" +seed=1

echo "$passed passed, $failed failed"
((failed == 0 && passed == 11))
