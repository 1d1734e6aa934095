#!/usr/bin/env bash
# Arguments: WORK, the RTL folder, then the command that simulates a file list. Writes each
# survivor of the release 4.0 and 4.1 draws that a unit check can see into a copy of the RTL,
# runs that check on the copy and expects the mismatch that the mutant causes. The same check
# must pass on the unchanged copy, and its logs must not pass as a kill there. PEAK_RELEASE_KEEP
# passes to the peak check, and SURVIVOR_JOBS checks run side by side (4 unless given).
set -u
cd "$(dirname "$0")/../.."

if (($# < 3)); then
    echo "FAIL usage: $0 WORK RTL COMMAND..."
    exit 1
fi
rm -rf "$1" && mkdir -p "$1" && work=$(cd "$1" && pwd) || { echo "FAIL cannot make $1"; exit 1; }
rtl=$2
shift 2
run=("$@")
[[ -f $rtl/core/peak_merge.sv && -f $rtl/core/lane.sv ]] || { echo "FAIL no RTL in $rtl"; exit 1; }
parallel=${SURVIVOR_JOBS:-4}

# the checks write release 3.0's units with git from their copy, which lies outside the work tree
GIT_DIR=$(git rev-parse --absolute-git-dir) || { echo "FAIL no git repository"; exit 1; }
export GIT_DIR

# the RTL and the unit checks, so that each check reads the copy's rtl/
copy() {
    local name=$1
    mkdir -p "$work/$name/tests/unit" \
        && cp -r "$rtl" "$work/$name/rtl" \
        && cp -r tests/unit/peak tests/unit/lane tests/unit/cross "$work/$name/tests/unit/"
}

# UNIT TEXT [OFFSET]: the number of the one line of the unit that holds TEXT, plus OFFSET. The
# changes find their lines by text, because the patches of a release move them.
at() {
    local file=$rtl/core/$1.sv
    local found
    found=$(grep -nF -- "$2" "$file" | cut -d: -f1)
    if [[ $(echo "$found" | wc -w) -ne 1 ]]; then
        echo "FAIL $file holds '$2' on lines '$found', not once" >&2
        return 1
    fi
    echo $((found + ${3:-0}))
}

# NAME UNIT LINE OLD NEW [LINE OLD NEW...]: changes in the copy NAME
mutate() {
    local name=$1 unit=$2
    shift 2
    local file=$work/$name/rtl/core/$unit.sv
    local changes=()
    while (($# >= 3)); do
        [[ -n $1 ]] || return 1
        changes+=(--change "$1" "$2" "$3")
        shift 3
    done
    python3 tests/mutants/mutate.py "$file" "$file.new" --module "$unit" "${changes[@]}" && mv "$file.new" "$file"
}

for name in plain mutant_0 mutant_12 mutant_97 mutant_109; do
    copy "$name" || { echo "FAIL cannot copy the RTL for $name"; exit 1; }
done

# mutant 0: the Q pin of segment_equal[4][1] inverted in the select stage of lanes 4 to 7 alone
mutate mutant_0 peak_select \
    "$(at peak_select "parameter int WIDTH = 46")" "parameter int WIDTH = 46" \
    "parameter int WIDTH = 46, parameter int MUTANT_PAIR = -1" \
    "$(at peak_select "(segment_equal[pair][number] & at_least[pair])")" \
    "(segment_equal[pair][number] & at_least[pair])" \
    "((segment_equal[pair][number] ^ (pair == MUTANT_PAIR && number == 1)) & at_least[pair])" \
    && mutate mutant_0 peak_merge \
    "$(at peak_merge "                .WIDTH       (DATA_BITS)")" ".WIDTH       (DATA_BITS)" \
    ".WIDTH (DATA_BITS), .MUTANT_PAIR ((group == 1) ? 4 : -1)" \
    || { echo "FAIL mutant 0 not written"; exit 1; }

# mutant 12: the Q pin of sw_read_memory inverted. The register's hold path reads that pin too, so
# the register turns over on every edge without sw_go.
mutate mutant_12 peak_merge \
    "$(at peak_merge "logic       sw_read_memory;")" "logic       sw_read_memory;" \
    "logic       sw_read_memory; logic sw_read_memory_q; assign sw_read_memory = !sw_read_memory_q;" \
    "$(at peak_merge "sw_read_memory <= sw_select[0];")" "sw_read_memory <= sw_select[0];" \
    "sw_read_memory_q <= sw_select[0];" \
    "$(at peak_merge "sw_read_high <= sw_index[0];" 1)" "end" "end else begin sw_read_memory_q <= sw_read_memory; end" \
    || { echo "FAIL mutant 12 not written"; exit 1; }

# mutant 97: sw_hold stuck at 0, written at its two loads, so that the port check's own spoilt
# copies of the register's line still apply
mutate mutant_97 peak_merge \
    "$(at peak_merge "assign sweep_step = sweep_active & srst_n & !sw_hold;")" "!sw_hold" "!1'b0" \
    "$(at peak_merge "assign write_step = write_active & !sweep_active & !sw_hold;")" "!sw_hold" "!1'b0" \
    || { echo "FAIL mutant 97 not written"; exit 1; }

# mutant 109: draining held at 1 after the reset. The old terms stay behind the constant, so that
# the check's own spoilt copies of this line still apply.
mutate mutant_109 lane "$(at lane "draining <= finish ||")" "finish ||" "1'b1 || finish ||" \
    || { echo "FAIL mutant 109 not written"; exit 1; }

# NAME CHECK: the check in the background, once fewer than SURVIVOR_JOBS run. Every file that a
# check writes is held to 256 MiB, because an assertion that fails in every cycle can fill the disk.
check() {
    local name=$1 check=$2
    local script=tests/unit/$check/match.sh
    [[ $check != port ]] || script=tests/unit/peak/port.sh
    while (($(jobs -rp | wc -l) >= parallel)); do
        wait -n
    done
    (ulimit -f 262144 && cd "$work/$name" && timeout 900 "$script" "$work/$name/$check-check" "${run[@]}") \
        > "$work/$name/$check-check.out" 2>&1 &
}

check plain peak
check plain lane
check plain port
check mutant_0 peak
check mutant_12 peak
check mutant_97 port
check mutant_109 lane
wait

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
table="^FAIL cycle [0-9]+: [a-z ]+: peak word [01]\.[0-9]+ (low|high) reads [0-9a-f]{8}, expected [0-9a-f]{8}$"
idle_after_read="Scope: tb_peak_port\.u_dut\.u_peak_mem[01]\.read_then_idle$"

unchanged peak
unchanged lane
unchanged port
not_killed peak "$best"
not_killed peak "$answer"
not_killed lane "$idle"
not_killed port "$table"
not_killed port "$idle_after_read"
killed mutant_0 peak "$best"
killed mutant_12 peak "$answer"
killed mutant_97 port "$table"
killed mutant_97 port "$idle_after_read"
killed mutant_109 lane "$idle"

echo "$passed passed, $failed failed"
((failed == 0 && passed == 13))
