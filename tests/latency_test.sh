#!/usr/bin/env bash
# The arguments are the command that simulates a file list, as tests/latency/capture_latency.sh takes it.
set -u
cd "$(dirname "$0")/.."
if (($# == 0)); then
    echo "FAIL no simulator command given"
    exit 1
fi
run=("$@")
work=${WORK:-build/latency/test}
mkdir -p "$work"
failed=0

expect() {
    local case=$1 status=$2 message=$3 plusargs=$4
    local log=$work/$case.log
    LATENCY_PLUSARGS=$plusargs tests/latency/capture_latency.sh "$work/$case" "${run[@]}" > "$log" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $case: exit $got, expected $status"
        tail -5 "$log"
        failed=1
    elif ! grep -qF -- "$message" "$log"; then
        echo "FAIL $case: no line '$message' in $log"
        failed=1
    else
        echo "PASS $case: $(grep -F -m 1 -- "$message" "$log")"
    fi
}

# the limit below the design's own latency, and a run that measures nothing
expect good 0 "PASS capture latency" ""
expect tight 1 "FAIL latency of capture 1, 56.20 ns, is over the limit of 40.00 ns" "+limit_ns=40 +captures=2"
expect none 1 "FAIL no measurement" "+captures=0"
exit $failed
