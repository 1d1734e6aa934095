#!/usr/bin/env bash
# Arguments: a folder of top-level bench logs and the number of runs that it must hold. Passes
# only on the logs of the release 2.1 bench run on the release 2.0 RTL: every run that meets
# the new registers fails, first on them and on nothing else, and every other run passes.
set -u

fail() {
    echo "FAIL release bench: $*"
    exit 1
}

(($# == 2)) || fail "usage: $0 LOG_FOLDER RUNS"
folder=$1
runs=$2
[[ -d $folder ]] || fail "no folder $folder"

withdrawn="STATUS\.WITHDRAWN reads 0 at repeated tune [0-9]+ of beam [0-9]+, after the discard of its capture"
revision="REVISION read ends in ERROR with [0-9a-f]{8}, expected OKAY with 00000201"
explained="$withdrawn|$revision|read of 4a00001c ends in ERROR"
explained+="|REVISION after (a write|the restart) reads 00000000, expected 00000201"
explained+="|STATUS reads [0-9a-f]{8} after (the discard of a capture by a core stop|a read-modify-write of CTRL)"

declare -A first_error=(
    [stop_restart]=$withdrawn
    [core_reset]=$withdrawn
    [smp_reset]=$withdrawn
    [reset_min]=$withdrawn
    [ahb_errors]=$revision
)
declare -A failed=()

seen=0
passed=0
for log in "$folder"/*.log; do
    start=$(grep -m 1 -E "^test [a-z_]+, seed [0-9]+," "$log") || continue
    seen=$((seen + 1))
    name=$(sed -E 's/^test ([a-z_]+), .*/\1/' <<< "$start")
    run=$(sed -E 's/^test ([a-z_]+), seed ([0-9]+),.*/\1, seed \2/' <<< "$start")
    if grep -q "watchdog in" "$log"; then
        fail "$run hung: $(grep -m 1 "watchdog in" "$log")"
    fi
    if [[ -z ${first_error[$name]:-} ]]; then
        if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
            fail "$run fails, though it does not meet the change: see $log"
        fi
        echo "$run: BENCH PASS"
        passed=$((passed + 1))
        continue
    fi
    if grep -q "^BENCH PASS" "$log"; then
        fail "$run passes on the release 2.0 RTL"
    elif ! grep -q -E "^BENCH FAIL: ([0-9]+ errors|stopped after [0-9]+ errors)$" "$log"; then
        fail "$run has no verdict line, see $log"
    fi
    first=$(grep -m 1 "^BENCH FAIL at" "$log")
    if ! grep -q -E "^BENCH FAIL at [0-9.]+ ns: (${first_error[$name]})$" <<< "$first"; then
        fail "$run: the first error is not the expected one: $first"
    fi
    other=$(grep "^BENCH FAIL at" "$log" | grep -v -E "^BENCH FAIL at [0-9.]+ ns: ($explained)$" | head -1)
    if [[ -n $other ]]; then
        fail "$run: an error that the change does not explain: $other"
    fi
    failed[$name]=1
    echo "$run: $first (errors: $(grep -c "^BENCH FAIL at" "$log"))"
done

((seen == runs)) || fail "$seen runs in $folder, $runs expected"
for name in "${!first_error[@]}"; do
    [[ -n ${failed[$name]:-} ]] || fail "no run of $name in $folder"
done
echo "PASS release bench: $((seen - passed)) runs of ${#failed[@]} tests fail on the change alone, $passed runs of the others pass"
