#!/usr/bin/env bash
# The arguments are the command that runs a layout Tcl script; OpenROAD serves by default.
set -u
cd "$(dirname "$0")/.."
run=("$@")
if ((${#run[@]} == 0)); then
    run=(openroad -no_splash -exit)
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# timing tables of the clock case on each SPEF
for spef in clock_balanced parasitics_signoff parasitics_late; do
    for mode in func shift; do
        if ! env DEF=tests/cases/clock_balanced.def SPEF=tests/cases/$spef.spef SDC=tests/cases/clock_func.sdc \
            SHIFT_SDC=tests/cases/clock_shift.sdc MODE=$mode CORNER=slow TABLE=$work/${spef}_$mode.tsv \
            "${run[@]}" flow/parasitics_timing.tcl > "$work/$spef.log" 2>&1; then
            echo "FAIL timing of $spef in $mode"
            tail -5 "$work/$spef.log"
            exit 1
        fi
    done
done
head -n -1 "$work/parasitics_signoff_func.tsv" > "$work/cut_func.tsv"

expect() {
    local name=$1 status=$2 message=$3 flow=$4 signoff=$5
    shift 5
    python3 flow/compare_parasitics.py --corner slow --flow-spef "$flow" --signoff-spef "$signoff" "$@" > "$work/out" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $name: exit $got, expected $status"
        tail -5 "$work/out"
        failed=1
    elif ! grep -qE -- "$message" "$work/out"; then
        echo "FAIL $name: no line matching '$message'"
        failed=1
    else
        echo "PASS $name: $message"
    fi
}

flow=tests/cases/clock_balanced.spef
tables() {
    echo --flow-timing "$work/clock_balanced_func.tsv" "$work/clock_balanced_shift.tsv" \
        --signoff-timing "$work/$1_func.tsv" "$work/$1_shift.tsv"
}
expect agreeing 0 "^parasitics check slow: passed" $flow tests/cases/parasitics_signoff.spef $(tables parasitics_signoff)
expect late 1 "^FAIL func  slow sink arrival -2[0-9]\.[0-9] ps" $flow tests/cases/parasitics_late.spef \
    $(tables parasitics_late)
expect "late, report only" 0 "beyond the aim, reported only" $flow tests/cases/parasitics_late.spef \
    $(tables parasitics_late) --report-only
expect unparsed 2 "parasitics_unparsed.spef:[0-9]+: line not understood" tests/cases/parasitics_unparsed.spef \
    tests/cases/parasitics_signoff.spef
expect missing 2 "cannot read SPEF" $flow tests/cases/missing_slow.spef
expect "cut table" 2 "no end line" $flow tests/cases/parasitics_signoff.spef \
    --flow-timing "$work/clock_balanced_func.tsv" --signoff-timing "$work/cut_func.tsv" --report-only
exit $failed
