#!/usr/bin/env bash
# The arguments are the command that runs a layout Tcl script; OpenROAD serves by default.
set -u
cd "$(dirname "$0")/.."
run=("$@")
if ((${#run[@]} == 0)); then
    run=(openroad -no_splash -exit)
fi
checks="outline macros pins layers"
log=$(mktemp)
work=$(mktemp -d)
trap 'rm -rf "$log" "$work"' EXIT
failed=0

# a case is named in tests/cases, or given as a path
expect() {
    local case=$1 status=$2 message=$3
    local def=tests/cases/$case.def name=${1##*/}
    if [[ $case == */* ]]; then
        def=$case.def
    fi
    DEF=$def CHECKS=$checks "${run[@]}" flow/check_floorplan.tcl > "$log" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $name: exit $got, expected $status"
        tail -5 "$log"
        failed=1
    elif ! grep -qF -- "$message" "$log"; then
        echo "FAIL $name: no line '$message'"
        failed=1
    else
        echo "PASS $name"
    fi
}

expect floorplan_good 0 "floorplan check: passed"
expect floorplan_rotated_macro 1 "FAIL  macro cap_mem2 orientation R270, planned R0"
expect floorplan_pin_wrong_edge 1 "rpt_valid is not on the south edge"

# spare cells: the case lacks the clusters of lane 5, and the copies below spoil one more thing
checks=spares
spares=tests/cases/floorplan_spares_missing.def
expect floorplan_spares_missing 1 "FAIL  region lane5: no spare cluster"
expect floorplan_spares_missing 1 "farther than 200 um from a spare cluster"
expect floorplan_spares_missing 1 "ok    every spare cluster holds every kind of the mix"
expect floorplan_spares_missing 1 "ok    region lane4: 5 spare clusters"

spoil() {
    local name=$1 script=$2
    python3 -c 'import pathlib, re, sys
text = pathlib.Path(sys.argv[1]).read_text()
exec(sys.argv[3])
pathlib.Path(sys.argv[2]).write_text(text)' "$spares" "$work/$name.def" "$script" || failed=1
}
spoil unclocked 'text = text.replace(" ( spare_00_flop0 CLK )", "")'
expect "$work/unclocked" 1 "FAIL  every spare flop on a functional clock (1 not: spare_00_flop0)"
spoil overloaded 'text = text.replace(" ( spare_00_aoi0 A1 )", "").replace("( spare_00_buf0 A )", "( spare_00_buf0 A ) ( spare_00_aoi0 A1 )")'
expect "$work/overloaded" 1 "tie cells drive at most 8 inputs each, largest 9 (1 not: spare_00_tielo0 (9))"
spoil behind_lane_gate 'text = text.replace(" ( spare_00_flop0 CLK )", "").replace("( g_lane\\[0\\].u_lane.u_clock_gate.u_gate GCLK )", "( g_lane\\[0\\].u_lane.u_clock_gate.u_gate GCLK ) ( spare_00_flop0 CLK )")'
expect "$work/behind_lane_gate" 1 "FAIL  every unused spare flop behind no gate but the core root gate (1 not: spare_00_flop0 (g_lane"
spoil no_xnor 'text = re.sub(r"(spare_00_xnor\d) sg13g2_xnor2_1", r"\1 sg13g2_xor2_1", text)'
expect "$work/no_xnor" 1 "FAIL  every spare cluster holds every kind of the mix (1 not: 00 (no xnor))"
exit $failed
