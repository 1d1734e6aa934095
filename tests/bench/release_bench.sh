#!/usr/bin/env bash
# Arguments: a folder of top-level bench logs and the number of runs that it must hold. Passes
# only on the logs of the bench run on the release 4.0 RTL with WATCHDOG 0. The ahb_errors run
# must fail, first on REVISION, then on the read-back of every nonzero WATCHDOG value and on the
# read-modify-write that keeps the field, and on nothing else. Every other run must pass.
set -u

fail() {
    echo "FAIL release bench: $*"
    exit 1
}

(($# == 2)) || fail "usage: $0 LOG_FOLDER RUNS"
folder=$1
runs=$2
[[ -d $folder ]] || fail "no folder $folder"

revision="REVISION read ends in OKAY with 00000201, expected OKAY with 00000401"
revision_later="REVISION after (a write|the restart) reads 00000201, expected 00000401"
read_back="CTRL after a write of WATCHDOG [1-7] reads 00000030, expected 00000[2468ace]30"
modified="CTRL after a read-modify-write of FILTER_SHIFT and ENABLE reads 00000050, expected 00000c50"
explained="$revision|$revision_later|$read_back|$modified"

seen=0
passed=0
changed=0
for log in "$folder"/*.log; do
    start=$(grep -m 1 -E "^test [a-z_]+, seed [0-9]+, core_clk [0-9.]+ ns, WATCHDOG 0$" "$log") || continue
    seen=$((seen + 1))
    name=$(sed -E 's/^test ([a-z_]+), .*/\1/' <<< "$start")
    run=$(sed -E 's/^test ([a-z_]+), seed ([0-9]+),.*/\1, seed \2/' <<< "$start")
    if grep -q "watchdog in" "$log"; then
        fail "$run hung: $(grep -m 1 "watchdog in" "$log")"
    fi
    if [[ $name != ahb_errors ]]; then
        if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
            fail "$run fails, though it does not meet the change: see $log"
        fi
        echo "$run: BENCH PASS"
        passed=$((passed + 1))
        continue
    fi
    if grep -q "^BENCH PASS" "$log"; then
        fail "$run passes on the release 4.0 RTL"
    elif ! grep -q -E "^BENCH FAIL: [0-9]+ errors$" "$log"; then
        fail "$run has no verdict line or stopped early, see $log"
    fi
    first=$(grep -m 1 "^BENCH FAIL at" "$log")
    if ! grep -q -E "^BENCH FAIL at [0-9.]+ ns: ($revision)$" <<< "$first"; then
        fail "$run: the first error is not the expected one: $first"
    fi
    other=$(grep "^BENCH FAIL at" "$log" | grep -v -E "^BENCH FAIL at [0-9.]+ ns: ($explained)$" | head -1)
    if [[ -n $other ]]; then
        fail "$run: an error that the change does not explain: $other"
    fi
    count() { grep -c -E "^BENCH FAIL at [0-9.]+ ns: ($1)$" "$log"; }
    (($(count "$revision_later") == 2)) || fail "$run: REVISION is not refused after a write and after the restart"
    (($(count "$read_back") == 7)) || fail "$run: $(count "$read_back") of the 7 nonzero WATCHDOG values fail to read back"
    (($(count "$modified") == 1)) || fail "$run: the read-modify-write of CTRL does not fail"
    changed=$((changed + 1))
    echo "$run: $first (errors: $(grep -c "^BENCH FAIL at" "$log"))"
done

((seen == runs)) || fail "$seen runs in $folder, $runs expected"
((changed == 1)) || fail "$changed runs of ahb_errors in $folder, 1 expected"
echo "PASS release bench: ahb_errors fails on REVISION and WATCHDOG alone, $passed other runs pass"
