#!/usr/bin/env bash
# Arguments: WORK, then the command that simulates a file list, called as COMMAND LIST --top
# tb_lane_match PLUSARGS. Runs the gated lane beside the lane of release 2.1 on random passes,
# then on bad inputs, each of which must fail.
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
tests/unit/lane/release.sh "$work/release" || { echo "FAIL no release lane"; exit 1; }

file_list() {
    local lane=$1
    printf '%s\n' rtl/core/sincos_table.sv rtl/core/nco.sv rtl/core/rotator.sv rtl/core/correlator.sv \
        rtl/lib/clock_gate.sv tests/unit/cross/sg13g2_slgcp_1.sv "$lane"
    for unit in sincos_table nco rotator correlator lane; do
        echo "$work/release/${unit}_release.sv"
    done
    echo tests/unit/lane/tb_lane_match.sv
}

# a copy of the gated lane with one line changed
mutate() {
    local name=$1 from=$2 to=$3
    mkdir -p "$work/$name"
    sed "s/$from/$to/" rtl/core/lane.sv > "$work/$name/lane.sv"
    if [[ $(diff rtl/core/lane.sv "$work/$name/lane.sv" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        return 1
    fi
    file_list "$work/$name/lane.sv" > "$work/$name.f"
}

file_list rtl/core/lane.sv > "$work/lane.f"
mutate early 'tag_last\[5:0\] != 6.d0' "tag_last[4:0] != 5'd0" || exit 1
mutate late 'tag_last\[5:0\] != 6.d0' "tag_last != 7'd0" || exit 1
mutate no_load 'load || smp_valid || draining' 'smp_valid || draining' || exit 1

passed=0
failed=0

# CASE LIST STATUS MESSAGE PLUSARGS: STATUS is pass or fail, MESSAGE a line that the log must hold
expect() {
    local case=$1 list=$2 status=$3 message=$4
    shift 4
    local log=$work/$case.log
    timeout "${SIM_TIMEOUT:-600}" "${run[@]}" "$list" --top tb_lane_match "$@" > "$log" 2>&1
    local got=$?
    local verdict=fail
    if ((got == 0)) && grep -q "^PASS tb_lane_match" "$log"; then
        verdict=pass
    fi
    if ((got == 124)); then
        echo "FAIL $case: no end, see $log"
        failed=$((failed + 1))
    elif [[ $verdict != "$status" ]]; then
        echo "FAIL $case: $verdict, expected $status (see $log)"
        grep -E "^(FAIL|gated|[0-9]+ cycles)" "$log" | tail -3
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
    expect "seed_$seed" "$work/lane.f" pass "^gated clock edges" "+seed=$seed" +searches=400
    grep -m 1 "cycles, " "$work/seed_$seed.log"
done

# the drain cut one cycle short loses the last result; one cycle too long shows as idle edges
expect early "$work/early.f" fail "^FAIL tb_lane_match: [1-9][0-9]* mismatching cycles" +seed=1
expect late "$work/late.f" fail "^FAIL tb_lane_match: 0 mismatching cycles, [1-9][0-9]* idle gated edges" +seed=1
expect no_load "$work/no_load.f" fail "^FAIL tb_lane_match: [1-9][0-9]* mismatching cycles" +seed=1

# a gap in a pass and a sample before a pass's first, each against the protocol
expect gap "$work/lane.f" fail "u_lane\.pass_contiguous" +seed=1 +gap_at=5
expect orphan "$work/lane.f" fail "u_lane\.pass_opens_first" +seed=1 +orphan_at=5

echo "$passed passed, $failed failed"
((failed == 0 && passed == 9))
