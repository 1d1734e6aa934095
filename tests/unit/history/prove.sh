#!/usr/bin/env bash
# Argument: WORK. Proves the history unit equal to release 3.0's at every port and register, cycle
# for cycle, with the macros' read data left free, and shows the proof failing on spoilt copies.
# The proof runs whole in Yices, and again as its base case in ABC and its induction step in Z3.
set -u
cd "$(dirname "$0")/../../.."

if (($# != 1)); then
    echo "FAIL usage: $0 WORK"
    exit 1
fi
work=$1
rm -rf "$work" && mkdir -p "$work" || { echo "FAIL cannot make $work"; exit 1; }
cp rtl/core/history.sv rtl/core/sw_port_arbiter.sv rtl/lib/sram_1p_256x64.sv tests/unit/history/macro_box.sv \
    tests/unit/history/history_miter.sv tests/unit/history/history.sby "$work" || { echo "FAIL cannot copy the sources"; exit 1; }
tests/unit/history/release.sh "$work" || { echo "FAIL no release history unit"; exit 1; }

# copies of the unit with one line changed
mutate() {
    local name=$1 from=$2 to=$3
    sed "s/$from/$to/" rtl/core/history.sv > "$work/history_$name.sv"
    if [[ $(diff rtl/core/history.sv "$work/history_$name.sv" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        exit 1
    fi
}

mutate remainder 'filter_high\[m\] & low_above' 'filter_high[m] | low_above'
mutate unsigned_top 'signed.(mem_rdata\[2\]\[63:56\]) > signed.(new_state\[2\]\[63:56\])' \
    'mem_rdata[2][63:56] > new_state[2][63:56]'
mutate scan_early 'filter_busy_next & (filter_chunk_next' 'filter_busy_next \& (filter_chunk'
mutate first_kept "first_update\[m\] ? 64'd0 : old_state\[m\]" 'old_state[m]'
(cd "$work" && ls *.sv) >> "$work/history.sby"

# the miter's checks
line() {
    echo "history_miter.sv:$(grep -n "assert ($1);" tests/unit/history/history_miter.sv | cut -d: -f1)"
}
common=$(line "unit == release_unit")
carries=$(line carries_held)
flags=$(line flags_held)
operation=$(line operation_held)

passed=0
failed=0

expect() {
    local task=$1 status=$2 message=$3
    local log=$work/$task.log
    (cd "$work" && timeout "${PROOF_TIMEOUT:-1800}" sby -f history.sby "$task") > "$log" 2>&1
    if grep -q "DONE ($status, rc=" "$log" && grep -qE -- "$message" "$log"; then
        passed=$((passed + 1))
        echo "PASS $task: $status as expected, $(grep -m 1 -o 'Elapsed clock time.*' "$log")"
        grep -m 1 -E -- "$message" "$log" | sed 's/^.*summary: */    /'
    else
        failed=$((failed + 1))
        echo "FAIL $task: not $status (see $log)"
        grep "DONE\|summary\|ERROR" "$log" | tail -3
    fi
}

expect proof PASS "successful proof by k-induction"
expect base PASS "engine_0 \(abc bmc3\) returned PASS"
# the step task runs the induction alone, so its task ends undecided and the line decides
expect step UNKNOWN "engine_0 \(smtbmc --induction z3\) returned pass for induction"
expect remainder FAIL "failed assertion .* at $common\\."
expect unsigned_top FAIL "failed assertion .* at $flags\\."
expect scan_early FAIL "failed assertion .* at ($common|$operation)\\."
expect first_kept FAIL "failed assertion .* at $common\\."

echo "$passed passed, $failed failed"
((failed == 0 && passed == 7))
