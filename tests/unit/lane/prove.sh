#!/usr/bin/env bash
# Argument: WORK. Proves the gated lane equal to the lane of release 2.1 at its ports under the
# pass protocol, with the arithmetic cut out, and shows the proof failing on bad inputs.
set -u
cd "$(dirname "$0")/../../.."

if (($# != 1)); then
    echo "FAIL usage: $0 WORK"
    exit 1
fi
work=$1
rm -rf "$work" && mkdir -p "$work" || { echo "FAIL cannot make $work"; exit 1; }
cp rtl/core/sincos_table.sv rtl/core/nco.sv rtl/core/rotator.sv rtl/core/correlator.sv rtl/core/lane.sv \
    rtl/lib/clock_gate.sv tests/unit/cross/sg13g2_slgcp_1.sv tests/unit/lane/lane_cut.sv \
    tests/unit/lane/lane_miter.sv tests/unit/lane/lane.sby "$work" || { echo "FAIL cannot copy the sources"; exit 1; }
tests/unit/lane/release.sh "$work" || { echo "FAIL no release lane"; exit 1; }

# copies of the gated lane with one line changed
mutate() {
    local name=$1 from=$2 to=$3
    sed "s/$from/$to/" rtl/core/lane.sv > "$work/lane_$name.sv"
    if [[ $(diff rtl/core/lane.sv "$work/lane_$name.sv" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        exit 1
    fi
}

mutate early 'tag_last\[5:0\] != 6.d0' "tag_last[4:0] != 5'd0"
mutate late 'tag_last\[5:0\] != 6.d0' "tag_last != 7'd0"
mutate no_load 'load || smp_valid || draining' 'smp_valid || draining'
(cd "$work" && ls *.sv) >> "$work/lane.sby"

# the miter's checks of equal ports and of a shut gate while idle
ports=lane_miter.sv:$(grep -n "assert (gated == release_result)" tests/unit/lane/lane_miter.sv | cut -d: -f1)
idle=lane_miter.sv:$(grep -n "assert (!gated_open)" tests/unit/lane/lane_miter.sv | cut -d: -f1)
drain=lane_miter.sv:$(grep -n "assert (draining ==" tests/unit/lane/lane_miter.sv | cut -d: -f1)
protocol=lane_miter.sv:$(grep -n "assert (gated_fill != 6'd0" tests/unit/lane/lane_miter.sv | cut -d: -f1)

passed=0
failed=0

expect() {
    local task=$1 status=$2 message=$3
    local log=$work/$task.log
    (cd "$work" && timeout "${PROOF_TIMEOUT:-1200}" sby -f lane.sby "$task") > "$log" 2>&1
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
expect early FAIL "failed assertion .* at $drain\\."
expect late FAIL "failed assertion .* at $idle\\."
expect no_load FAIL "failed assertion .* at $ports\\."
expect free_passes FAIL "failed assertion .* at $protocol\\."

echo "$passed passed, $failed failed"
((failed == 0 && passed == 6))
