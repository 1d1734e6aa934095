#!/usr/bin/env bash
# The power budget on a small layout: it passes on the good case, and fails on a truncated power
# table, on a table whose total misses the sign-off's, and on a missing activity file.
set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

expect() {
    local name=$1 table=$2 report=$3 activity=$4 status=$5 message=$6
    mkdir -p "$work/$name"
    cp "tests/cases/$table" "$work/$name/instances.tsv"
    "$python" flow/power_budget.py budget --power-dir "$work/$name" --def tests/cases/power_budget.def \
        --activity "tests/cases/$activity" --report "tests/cases/$report" \
        --shares tests/cases/power_budget_probes.log --min-bank 1 > "$work/$name.log" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $name: exit $got, expected $status"
        tail -5 "$work/$name.log"
        failed=1
    elif ! grep -qE -- "$message" "$work/$name.log"; then
        echo "FAIL $name: no line matching '$message'"
        tail -5 "$work/$name.log"
        failed=1
    else
        echo "PASS $name: $(grep -m 1 -E -- "$message" "$work/$name.log")"
    fi
}

expect good power_budget.tsv power_budget_report.json power_budget_activity.tcl 0 "^lane 0 +4 .* 13\.5$"
expect good power_budget.tsv power_budget_report.json power_budget_activity.tcl 0 "^clock +0\.06 +0\.06$"
expect good power_budget.tsv power_budget_report.json power_budget_activity.tcl 0 "^clock gate per lane \(a\) +0\.01"
expect truncated power_budget_truncated.tsv power_budget_report.json power_budget_activity.tcl 1 \
    "instances.tsv line 8 not understood"
expect total_off power_budget.tsv power_budget_report_off.json power_budget_activity.tcl 1 \
    "the instances add up to power 0\.126 mW, the sign-off gives 0\.127 mW"
expect no_activity power_budget.tsv power_budget_report.json power_budget_missing.tcl 1 \
    "power_budget_missing.tcl is missing"

# the probes of the harness name every register of the layout
if "$python" flow/power_budget.py probes --def tests/cases/power_budget.def --out "$work/probe" \
    > "$work/probe.log" 2>&1 \
    && grep -q "LANES = 1;" "$work/probe/lanes.svh" \
    && grep -q "bench.dut.u_peak_merge.best\[0\]" "$work/probe/probes.svh" \
    && grep -q '.NAME("u_capture.sample_i"), .CLOCK("smp_clk")' "$work/probe/probes.svh"; then
    echo "PASS probes: $(cat "$work/probe.log")"
else
    echo "FAIL probes"
    cat "$work/probe.log"
    failed=1
fi
exit $failed
