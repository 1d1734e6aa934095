#!/usr/bin/env bash
# Argument: WORK. Proves the best path of the peak merge equal to that of release 3.0 at every
# cycle, without software accesses, and shows the proof failing on spoilt copies.
set -u
cd "$(dirname "$0")/../../.."

if (($# != 1)); then
    echo "FAIL usage: $0 WORK"
    exit 1
fi
work=$1
rm -rf "$work" && mkdir -p "$work" || { echo "FAIL cannot make $work"; exit 1; }
cp rtl/lib/clock_gate.sv tests/unit/cross/sg13g2_slgcp_1.sv tests/unit/peak/sram_stub.sv rtl/core/peak_select.sv \
    rtl/core/peak_merge.sv tests/unit/peak/peak_miter.sv tests/unit/peak/peak.sby "$work" \
    || { echo "FAIL cannot copy the sources"; exit 1; }
tests/unit/peak/release.sh "$work" || { echo "FAIL no release peak merge"; exit 1; }
rm "$work/sram_1p_512x64_release.sv"

# copies with one line changed
mutate() {
    local name=$1 unit=$2 from=$3 to=$4
    sed "s/$from/$to/" "rtl/core/$unit.sv" > "$work/${unit}_$name.sv"
    if [[ $(diff "rtl/core/$unit.sv" "$work/${unit}_$name.sv" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        exit 1
    fi
}

mutate tie peak_select ') > segment(' ') >= segment('
mutate first_pass peak_merge 'running_valid \& b_second}' 'running_valid}'
(cd "$work" && ls *.sv) >> "$work/peak.sby"

equal=peak_miter.sv:$(grep -n "assert (head == previous)" tests/unit/peak/peak_miter.sv | cut -d: -f1)

passed=0
failed=0

expect() {
    local task=$1 status=$2 message=$3
    local log=$work/$task.log
    (cd "$work" && timeout "${PROOF_TIMEOUT:-3600}" sby -f peak.sby "$task") > "$log" 2>&1
    if grep -q "DONE ($status, rc=" "$log" && grep -qE -- "$message" "$log"; then
        passed=$((passed + 1))
        echo "PASS $task: $status as expected, $(grep -m 1 -o 'Elapsed clock time.*' "$log")"
        grep -m 1 -E -- "$message" "$log" | sed 's/^.*summary: */    /'
    else
        failed=$((failed + 1))
        echo "FAIL $task: not $status (see $log)"
        grep "DONE\|summary" "$log" | tail -3
    fi
}

expect proof PASS "successful proof by k-induction"
expect cover PASS "reached cover statement"
expect tie FAIL "failed assertion .* at $equal\\."
expect first_pass FAIL "failed assertion .* at $equal\\."

echo "$passed passed, $failed failed"
((failed == 0 && passed == 4))
