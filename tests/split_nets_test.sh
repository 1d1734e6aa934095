#!/usr/bin/env bash
# The arguments are the command that runs a layout Tcl script; OpenROAD serves by default.
set -u
cd "$(dirname "$0")/.."
run=("$@")
if ((${#run[@]} == 0)); then
    run=(openroad -no_splash -exit)
fi
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
log=$(mktemp)
work=$(mktemp -d)
trap 'rm -rf "$log" "$work"' EXIT
passed=0
failed=0

expect() {
    local name=$1 def=$2 status=$3 message=$4
    env SPLIT_OPENS_ONLY="${opens_only:-}" DEF="$def" "${run[@]}" flow/split_nets.tcl > "$log" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $name: exit $got, expected $status"
        tail -5 "$log"
        failed=$((failed + 1))
    elif ! grep -qF -- "$message" "$log"; then
        echo "FAIL $name: no line '$message'"
        tail -5 "$log"
        failed=$((failed + 1))
    else
        echo "PASS $name: $message"
        passed=$((passed + 1))
    fi
}

# a copy of the rerouted case without the lines that match a pattern
spoil() {
    local name=$1 pattern=$2
    grep -vE -- "$pattern" tests/cases/split_net_rerouted.def > "$work/$name.def"
    if cmp -s tests/cases/split_net_rerouted.def "$work/$name.def"; then
        echo "FAIL $name: the pattern changed nothing"
        failed=$((failed + 1))
    fi
}

expect first_route tests/cases/split_net_first.def 1 "FAIL  net5080: 5 shapes meet at Metal2 (48.000, 693.840)"
expect rerouted tests/cases/split_net_rerouted.def 0 "split nets: 0 of 1 routed nets"
opens_only=1 expect first_route_noted tests/cases/split_net_first.def 0 "note  net5080: 5 shapes meet at Metal2"

spoil open 'Metal2 \( 48480 693840 \) \( \* 697200 \)'
expect open "$work/open.def" 1 "FAIL  net5080: pins in 2 pieces"

spoil pin_missed 'Metal1 \( 41280 701400 \) Via1_XY'
expect pin_missed "$work/pin_missed.def" 1 'no wire reaches g_lane\[0\].u_lane.u_correlator.line_sum\[10\]\[11\]$_DFF_P_/SCE'

# a second net without wire, and then no wire at all
sed -e 's/^NETS 1 ;/NETS 2 ;\n    - spare_input ( rebuffer5080 A ) ( g_lane\\[0\\].u_lane.u_correlator.line_sum\\[9\\]\\[9\\]$_DFF_P_ D ) ;/' \
    tests/cases/split_net_rerouted.def > "$work/unrouted_net.def"
expect unrouted_net "$work/unrouted_net.def" 1 "FAIL  spare_input: not routed"
spoil unrouted '^ +(\+ ROUTED|NEW) '
sed -i 's/+ USE SIGNAL/+ USE SIGNAL ;/' "$work/unrouted.def"
expect unrouted "$work/unrouted.def" 1 "holds no routed net"

expect no_layout "$work/missing.def" 1 "FAIL  no layout"

echo "$passed passed, $failed failed"
((failed == 0))
