#!/usr/bin/env bash
# Arguments: WORK, RTL (the folder that holds core/ and lib/), then the command that simulates a
# file list. Runs the search path check on bad inputs, each of which must fail with its own line.
set -u
cd "$(dirname "$0")/../../.."

if (($# < 3)); then
    echo "FAIL usage: $0 WORK RTL COMMAND..."
    exit 1
fi
work=$1
rtl=$2
shift 2
run=("$@")
rm -rf "$work" && mkdir -p "$work" || { echo "FAIL cannot make $work"; exit 1; }
bench=tests/unit/ctrl_a/tb_search_path.sv

# a copy of FILE under WORK/NAME with exactly one line changed
spoil() {
    local name=$1 file=$2 from=$3 to=$4
    mkdir -p "$work/$name"
    sed "s/$from/$to/" "$file" > "$work/$name/$(basename "$file")"
    if [[ $(diff "$file" "$work/$name/$(basename "$file")" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        return 1
    fi
}

# a copy of the RTL with one unit spoilt
spoil_unit() {
    local name=$1 unit=$2
    shift 2
    spoil "$name" "$rtl/core/$unit" "$@" || return 1
    cp -r "$rtl" "$work/$name/rtl"
    mv "$work/$name/$unit" "$work/$name/rtl/core/$unit"
}

passed=0
failed=0

# CASE MESSAGE OPTIONS...: the check must fail and its output hold MESSAGE
expect_fail() {
    local case=$1 message=$2
    shift 2
    local log=$work/$case.log
    timeout "${SIM_TIMEOUT:-300}" "${PYTHON:-python3}" tests/unit/ctrl_a/check_search_path.py --lanes 8 --out "$work/$case" "$@" \
        > "$log" 2>&1
    local got=$?
    if ((got == 124)); then
        echo "FAIL $case: no end, see $log"
        failed=$((failed + 1))
    elif ((got == 0)); then
        echo "FAIL $case: the check passed (see $log)"
        failed=$((failed + 1))
    elif ! grep -qE -- "$message" "$log"; then
        echo "FAIL $case: no line '$message' in $log"
        tail -3 "$log"
        failed=$((failed + 1))
    else
        echo "PASS $case: fails, $(grep -E -m 1 -- "$message" "$log" | sed 's/^ *//')"
        passed=$((passed + 1))
    fi
}

# lane metrics 32 bits wide in the bench, which shift each lane's metric into its neighbour's
spoil wide_metric "$bench" 'logic \[LANES-1:0\]\[28:0\] result_metric' 'logic [LANES-1:0][31:0] result_metric' \
    || exit 1
mkdir -p "$work/no_unit" && cp -r "$rtl" "$work/no_unit/rtl" && rm "$work/no_unit/rtl/core/history.sv" || exit 1
spoil_unit short_sweep peak_merge.sv "sweep_address != 9'd511" "sweep_address != 9'd510" || exit 1
spoil_unit upper_wins_tie peak_select.sv 'segment(candidate_metric\[lower\], 0) >= segment(candidate_metric\[upper\], 0)' \
    'segment(candidate_metric[lower], 0) > segment(candidate_metric[upper], 0)' || exit 1
spoil_unit unsigned_rank history.sv "signed'(mem_rdata\[2\]\[63:56\]) > signed'(new_state\[2\]\[63:56\])" \
    'mem_rdata[2][63:56] > new_state[2][63:56]' || exit 1

expect_fail spoilt_report "^  report 5: .* expected " --rtl "$rtl" --spoil-report 5 "${run[@]}"
expect_fail wide_metric "^  report [0-9]+: .* expected " --rtl "$rtl" --bench "$work/wide_metric/tb_search_path.sv" \
    "${run[@]}"
expect_fail short_sweep "^  sim.log line [0-9]+ not understood: PEAK 0 511 " --rtl "$work/short_sweep/rtl" "${run[@]}"
expect_fail upper_wins_tie "^  report [0-9]+: .* expected " --rtl "$work/upper_wins_tie/rtl" "${run[@]}"
expect_fail unsigned_rank "^  report [0-9]+: .* expected " --rtl "$work/unsigned_rank/rtl" "${run[@]}"
expect_fail no_unit "^FAIL LANES=8: no file .*/core/history.sv" --rtl "$work/no_unit/rtl" "${run[@]}"
expect_fail no_simulator "^FAIL no simulator" --rtl "$rtl" "$work/no_such_simulator"

echo "$passed passed, $failed failed"
((failed == 0 && passed == 7))
