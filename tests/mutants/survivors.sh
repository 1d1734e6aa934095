#!/usr/bin/env bash
# Arguments: WORK, then the command that simulates a file list. Writes each survivor of the release
# 4.0 draw that a unit check can see into a copy of the RTL, runs that check on the copy and
# expects the mismatch that the mutant causes. The same check must pass on the unchanged copy, and
# its logs must not pass as a kill there.
set -u
cd "$(dirname "$0")/../.."

if (($# < 2)); then
    echo "FAIL usage: $0 WORK COMMAND..."
    exit 1
fi
rm -rf "$1" && mkdir -p "$1" && work=$(cd "$1" && pwd) || { echo "FAIL cannot make $1"; exit 1; }
shift
run=("$@")

# the checks write release 3.0's units with git from their copy, which lies outside the work tree
GIT_DIR=$(git rev-parse --absolute-git-dir) || { echo "FAIL no git repository"; exit 1; }
export GIT_DIR

# the RTL and the unit checks, so that each check reads the copy's rtl/
copy() {
    local name=$1
    mkdir -p "$work/$name/tests/unit" \
        && cp -r rtl "$work/$name/" \
        && cp -r tests/unit/peak tests/unit/lane tests/unit/cross "$work/$name/tests/unit/"
}

# NAME UNIT LINE OLD NEW [LINE OLD NEW...]: changes in the copy NAME
mutate() {
    local name=$1 unit=$2
    shift 2
    local file=$work/$name/rtl/core/$unit.sv
    local changes=()
    while (($# >= 3)); do
        changes+=(--change "$1" "$2" "$3")
        shift 3
    done
    python3 tests/mutants/mutate.py "$file" "$file.new" --module "$unit" "${changes[@]}" && mv "$file.new" "$file"
}

for name in plain mutant_0 mutant_12 mutant_109; do
    copy "$name" || { echo "FAIL cannot copy the RTL for $name"; exit 1; }
done

# mutant 0: the Q pin of segment_equal[4][1] inverted in the select stage of lanes 4 to 7 alone
mutate mutant_0 peak_select \
    4 "parameter int WIDTH = 46" "parameter int WIDTH = 46, parameter int MUTANT_PAIR = -1" \
    72 "(segment_equal[pair][number] & at_least[pair])" \
    "((segment_equal[pair][number] ^ (pair == MUTANT_PAIR && number == 1)) & at_least[pair])" \
    && mutate mutant_0 peak_merge \
    435 ".WIDTH       (DATA_BITS)" ".WIDTH (DATA_BITS), .MUTANT_PAIR ((group == 1) ? 4 : -1)" \
    || { echo "FAIL mutant 0 not written"; exit 1; }

# mutant 12: the Q pin of sw_read_memory inverted. The register's hold path reads that pin too, so
# the register turns over on every edge without sw_go.
mutate mutant_12 peak_merge \
    104 "logic       sw_read_memory;" \
    "logic       sw_read_memory; logic sw_read_memory_q; assign sw_read_memory = !sw_read_memory_q;" \
    151 "sw_read_memory <= sw_select[0];" "sw_read_memory_q <= sw_select[0];" \
    153 "end" "end else begin sw_read_memory_q <= sw_read_memory; end" \
    || { echo "FAIL mutant 12 not written"; exit 1; }

# mutant 109: draining held at 1 after the reset. The old terms stay behind the constant, so that
# the check's own spoilt copies of this line still apply.
mutate mutant_109 lane 98 "finish ||" "1'b1 || finish ||" || { echo "FAIL mutant 109 not written"; exit 1; }

# Every file that a check writes is held to 256 MiB, because an assertion that fails in every
# cycle can fill the disk.
check() {
    local name=$1 unit=$2
    (ulimit -f 262144 && cd "$work/$name" && timeout 900 tests/unit/$unit/match.sh "$work/$name/$unit-check" "${run[@]}") \
        > "$work/$name/$unit-check.out" 2>&1
}

check plain peak &
check plain lane &
check mutant_0 peak &
check mutant_12 peak &
wait
check mutant_109 lane

passed=0
failed=0

# UNIT: the unchanged copy passes every case of the check
unchanged() {
    local unit=$1
    local out=$work/plain/$unit-check.out
    local summary
    summary=$(tail -1 "$out")
    if [[ $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]] && ! grep -q '^FAIL' "$out"; then
        passed=$((passed + 1))
        echo "PASS plain RTL: the $unit check $summary"
    else
        failed=$((failed + 1))
        echo "FAIL plain RTL: the $unit check did not pass (see $out)"
    fi
}

# NAME UNIT MESSAGE: killed when a seed run of the check fails with MESSAGE in its log; sets seeds,
# kills and example
judge() {
    local name=$1 unit=$2 message=$3
    local out=$work/$name/$unit-check.out
    local log
    seeds=0
    kills=0
    example=
    for log in "$work/$name/$unit-check"/seed_*.log; do
        [[ -f $log ]] || continue
        seeds=$((seeds + 1))
        if grep -q "^FAIL $(basename "$log" .log): fail, expected pass" "$out" && grep -qE -- "$message" "$log"; then
            kills=$((kills + 1))
            [[ -n $example ]] || example=$(grep -E -m 1 -- "$message" "$log" | cut -c1-220)
        fi
    done
    ((kills > 0))
}

# NAME UNIT MESSAGE
killed() {
    local name=$1 unit=$2
    if judge "$@"; then
        passed=$((passed + 1))
        echo "PASS $name killed by the $unit check in $kills of $seeds seed runs: $example"
    else
        failed=$((failed + 1))
        echo "FAIL $name survives the $unit check ($seeds seed runs, see $work/$name/$unit-check.out)"
    fi
}

# UNIT MESSAGE: the judgment must find no kill in the unchanged copy's logs
not_killed() {
    local unit=$1
    if ! judge plain "$@" && ((seeds == 4)); then
        passed=$((passed + 1))
        echo "PASS plain RTL: no kill in the $unit check's $seeds seed runs"
    else
        failed=$((failed + 1))
        echo "FAIL plain RTL: judged killed by the $unit check, or not every seed ran ($seeds)"
    fi
}

best="^FAIL cycle [0-9]+: best"
# data without unknown bits, as a two-state simulation would see it too
answer="^FAIL cycle [0-9]+: software (write|refusal) .*data [0-9a-f]{8}; release 3\.0 .*data [0-9a-f]{8}$"
idle="^FAIL tb_lane_match: 0 mismatching cycles, [1-9][0-9]* idle gated edges"

unchanged peak
unchanged lane
not_killed peak "$best"
not_killed peak "$answer"
not_killed lane "$idle"
killed mutant_0 peak "$best"
killed mutant_12 peak "$answer"
killed mutant_109 lane "$idle"

echo "$passed passed, $failed failed"
((failed == 0 && passed == 8))
