#!/usr/bin/env bash
# The arguments are the command that runs a layout Tcl script. The hand-off views must be built;
# each bad case is a copy of them with one view spoilt.
set -u
cd "$(dirname "$0")/.."
run=("$@")
if ((${#run[@]} == 0)); then
    echo "FAIL  no command given to run the layout scripts"
    exit 1
fi
views=${HANDOFF_VIEWS_DIR:-build/handoff}
layout=${HANDOFF_LAYOUT:-build/pnr/final}
klayout_python=${KLAYOUT_PYTHON:-python3}
for file in ortler_nbm.lef ortler_nbm.gds ortler_nbm_func_slow.lib ortler_nbm_func_slow.sdc ortler_nbm_func_fast.lib \
    ortler_nbm_pg.v; do
    if [[ ! -s $views/$file ]]; then
        echo "FAIL  $views/$file is missing: build the views first (make handoff-views)"
        exit 1
    fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
log=$work/log
failed=0

# a copy of the views, with the named file replaced by the caller
copy_views() {
    rm -rf "$work/views"
    mkdir -p "$work/views/work"
    for file in "$views"/*.* "$views"/work/*; do
        ln -s "$(realpath "$file")" "$work/views/${file#"$views"/}"
    done
}

expect() {
    local name=$1 status=$2 message=$3
    shift 3
    "$@" > "$log" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $name: exit $got, expected $status"
        tail -5 "$log"
        failed=1
    elif ! grep -qE -- "$message" "$log"; then
        echo "FAIL $name: no line matching '$message'"
        tail -5 "$log"
        failed=1
    else
        echo "PASS $name"
    fi
}

timing() {
    env LAYOUT="$layout" HANDOFF_DIR="$work/views" MODE=func CORNER=${corner:-slow} "$@" "${run[@]}" flow/handoff_check.tcl
}

layout_check() {
    "$klayout_python" flow/check_handoff_layout.py --lef "$1" --gds "$views/ortler_nbm.gds" --top ortler_nbm
}

# layout
expect "LEF and GDS" 0 "^hand-off layout: passed" layout_check "$views/ortler_nbm.lef"
head -n 3000 "$views/ortler_nbm.lef" > "$work/truncated.lef"
expect "truncated LEF" 1 "^FAIL .*(END LIBRARY|not understood)" layout_check "$work/truncated.lef"
awk '/^  PIN iq_i\[0\]/ { pin = 1 } pin && $1 == "RECT" { $2 += 1; $4 += 1; pin = 0 } { print }' \
    "$views/ortler_nbm.lef" > "$work/moved.lef"
expect "LEF pin moved by 1 um" 1 "^FAIL  signal pin shapes equal to the GDS pin shapes.*first miss iq_i\[0\]" \
    layout_check "$work/moved.lef"

# timing
copy_views
expect "views at func slow" 0 "^hand-off timing func slow: passed" timing
expect "tolerance to the flow of 20 ps" 1 "^FAIL  func  slow setup asynchronous/inputs +flow " timing FLOW_TOLERANCE=0.02
copy_views
rm "$work/views/ortler_nbm_func_slow.sdc"
sed -E 's/(create_clock -name core_clk -period )[0-9.]+ /\15.9 /' "$views/ortler_nbm_func_slow.sdc" \
    > "$work/views/ortler_nbm_func_slow.sdc"
grep -q "core_clk -period 5.9 " "$work/views/ortler_nbm_func_slow.sdc" || { echo "FAIL core clock period not spoilt"; exit 1; }
expect "SDC with a shorter core clock" 1 "^FAIL  func  slow setup core_clk +undriven " timing
copy_views
rm "$work/views/ortler_nbm_func_slow.lib"
head -n 2000 "$views/ortler_nbm_func_slow.lib" > "$work/views/ortler_nbm_func_slow.lib"
expect "truncated Liberty model" 1 "^FAIL  func slow: the model session ended in an error" timing
copy_views
rm "$work/views/ortler_nbm_func_slow.lib"
expect "missing Liberty model" 1 "^FAIL  func slow: the model session ended in an error" timing
# a fast view written with the slow corner's delays, as a session with both corners loaded writes
# it, hides hold misses at the chip
copy_views
rm "$work/views/ortler_nbm_func_fast.lib"
cp "$views/ortler_nbm_func_slow.lib" "$work/views/ortler_nbm_func_fast.lib"
corner=fast expect "fast view with the slow delays" 1 "^FAIL  func  fast hold  core_clk/outputs +view " timing

# netlists
copy_views
rm "$work/views/ortler_nbm_pg.v"
sed '0,/\.VSS(VSS)/s//.VSS(VDD)/' "$views/ortler_nbm_pg.v" > "$work/views/ortler_nbm_pg.v"
expect "supply pin on the wrong rail" 1 "^FAIL  ortler_nbm_pg.v: [0-9]+ of [0-9]+ supply pins tied" \
    env HANDOFF_DIR="$work/views" "${run[@]}" flow/check_handoff_netlists.tcl

# extraction
expect "DEF without routing" 1 "no pin access patch in tests/cases/clock_balanced.def" \
    env LAYOUT=tests/cases/clock_balanced HANDOFF_DIR="$work/extract" "${run[@]}" flow/handoff_extract.tcl

# SDC text
expect "written SDC" 0 "^ok " tests/handoff_sdc_check.sh "$views/ortler_nbm_func_slow.sdc"
expect "SDC that sources a file" 1 "^FAIL .*says 'source'.*absolute path" tests/handoff_sdc_check.sh \
    tests/cases/handoff_sourced.sdc
exit $failed
