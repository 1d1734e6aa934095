#!/usr/bin/env bash
# The arguments are the command that runs a layout Tcl script; OpenROAD serves by default.
set -u
cd "$(dirname "$0")/.."
run=("$@")
if ((${#run[@]} == 0)); then
    run=(openroad -no_splash -exit)
fi
log=$(mktemp)
trap 'rm -f "$log"' EXIT
failed=0

# the cases have no extraction of their own, so wires are estimated unless a case names SPEF files
expect() {
    local case=$1 sdc=$2 status=$3 message=$4
    shift 4
    env DEF=tests/cases/$case.def SDC=tests/cases/$sdc.sdc SHIFT_SDC=tests/cases/clock_shift.sdc PARASITICS=estimate \
        "$@" "${run[@]}" flow/clock_check.tcl > "$log" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $case with $sdc: exit $got, expected $status"
        tail -5 "$log"
        failed=1
    elif ! grep -qE -- "$message" "$log"; then
        echo "FAIL $case with $sdc: no line matching '$message'"
        failed=1
    else
        echo "PASS $case with $sdc: $message"
    fi
}

expect clock_balanced clock_func 0 "^clock check: passed"
expect clock_skewed clock_func 1 "^FAIL func  slow core_clk +9 sinks  skew 2\.[0-9]+ ns"
expect clock_skewed clock_func 1 "^FAIL func  slow core_clk +9 sinks  insertion 3\.[0-9]+ ns"
expect clock_balanced clock_func_slew 1 "^FAIL func  slow core_clk slew"

# a gate's subtree counts with the free sinks, and one left late fails the domain's skew
expect clock_gated clock_func 0 "^ok   func  slow 4 sinks behind 1 clock gates, 0 without a clock arrival"
expect clock_gated clock_func 0 "^clock check: passed"
expect clock_gated clock_func 0 "^note func  slow core_clk way to the latest sink: u_mux 0\.000, 2 cells to u_gate 0\.[0-9]+, 2 cells to the sink"
expect clock_gated_unbalanced clock_func 1 "^FAIL func  slow core_clk +8 sinks  skew 3\.[0-9]+ ns"

# a listed sink against its neighbours, and one that the layout lacks
neighbours=(CLOCK_NEIGHBOURS=tests/cases/clock_neighbours.txt)
expect clock_balanced clock_func 1 "^note  func  slow core_clk r0_3/CLK arrives at [0-9.]+ ns; 4 registers r0_\*,r1_0\* at" "${neighbours[@]}"
expect clock_balanced clock_func 1 "^FAIL  func slow: r2_0/CLK has no clock arrival" "${neighbours[@]}"

spef=tests/cases/clock_balanced.spef
extracted=(PARASITICS=spef SPEF_SLOW=$spef SPEF_TYP=$spef SPEF_FAST=$spef)
expect clock_balanced clock_func 0 "^clock check: passed" "${extracted[@]}"
expect clock_balanced clock_func 1 "^FAIL  func fast: no SPEF" "${extracted[@]}" SPEF_FAST=tests/cases/missing_fast.spef
expect clock_skewed clock_func 1 "^FAIL func  slow core_clk 5 tree nets not in the SPEF" "${extracted[@]}"
exit $failed
