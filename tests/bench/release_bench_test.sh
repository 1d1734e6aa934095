#!/usr/bin/env bash
# Usage: release_bench_test.sh LOG_FOLDER RUNS WORK, with the logs that release_bench.sh has
# passed. Spoilt copies of them must each fail the check with the reason that the spoiling gives.
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL release bench test: $*"
    exit 1
}

(($# == 3)) || fail "usage: $0 LOG_FOLDER RUNS WORK"
folder=$1
runs=$2
work=$3
errors_log=$(grep -l "^test ahb_errors," "$folder"/*.log | head -1)
other_log=$(grep -L "^test ahb_errors," "$folder"/*.log | head -1)
[[ -f $errors_log && -f $other_log ]] || fail "no ahb_errors run and other run in $folder"
tests/bench/release_bench.sh "$folder" "$runs" > /dev/null || fail "the check does not pass on $folder"

# spoil NAME REASON SED_SCRIPT LOG: a copy of the folder with that log edited must fail for REASON
spoil() {
    local name=$1 reason=$2 script=$3 log=$4
    local copy=$work/$name output
    rm -rf "$copy" && mkdir -p "$copy" && cp "$folder"/*.log "$copy"/ || fail "cannot copy $folder"
    sed -i -E "$script" "$copy/$(basename "$log")"
    cmp -s "$log" "$copy/$(basename "$log")" && fail "$name: the spoiling changes nothing"
    if output=$(tests/bench/release_bench.sh "$copy" "$runs"); then
        fail "$name: the check passes"
    fi
    grep -q -E "^FAIL release bench: .*$reason" <<< "$output" || fail "$name: failed otherwise: $(tail -1 <<< "$output")"
    echo "ok    $name: $(tail -1 <<< "$output")"
}

spoil passing "passes on the release 4.0 RTL" '/^BENCH FAIL at/d; s/^BENCH FAIL: [0-9]+ errors$/BENCH PASS/' "$errors_log"
spoil revision "first error is not the expected one" '/REVISION read ends in OKAY/d' "$errors_log"
spoil read-back "of the 7 nonzero WATCHDOG values" '0,/CTRL after a write of WATCHDOG/{/CTRL after a write of WATCHDOG/d}' "$errors_log"
spoil modified "read-modify-write of CTRL does not fail" '/read-modify-write of FILTER_SHIFT/d' "$errors_log"
spoil unexplained "an error that the change does not explain" \
    '0,/^BENCH FAIL at/s/^(BENCH FAIL at .*)$/\1\nBENCH FAIL at 1.000 ns: STATUS reads 00000000/' "$errors_log"
spoil other-run "fails, though it does not meet the change" 's/^BENCH PASS$/BENCH FAIL: 1 errors/' "$other_log"
spoil field "runs in .*, $runs expected" 's/, WATCHDOG 0$/, WATCHDOG 1/' "$other_log"
echo "PASS release bench test: 7 spoilt copies fail"
