#!/usr/bin/env bash
# Arguments: WORK OLD_LIST NEW_LIST THREADS BUDGET UNIT..., with the libraries in LIBS.
# Each UNIT is MODULE or MODULE:NAME=VALUE,NAME=VALUE. Its old RTL is the reference, and the
# synthesized new RTL the candidate, so every gate of the new RTL must stand for an enable of the old.
set -u

fail() {
    echo "FAIL unit equivalence: $*"
    exit 1
}

(($# >= 6)) || fail "usage: $0 WORK OLD_LIST NEW_LIST THREADS BUDGET UNIT..."
work=$1
old_list=$2
new_list=$3
threads=$4
budget=$5
shift 5
[[ -f $old_list && -f $new_list ]] || fail "no file list $old_list or $new_list"
[[ -n ${LIBS:-} ]] || fail "LIBS names no library"

sources() {
    grep -v -E '^\s*(#|//|$)' "$1" | sed "s|^|$PWD/|"
}

library_options=()
quoted=()
for library in $LIBS; do
    [[ -f $library ]] || fail "no library $library"
    library_options+=(--lib "$library")
    quoted+=("'$library'")
done
libraries=$(IFS=,; echo "${quoted[*]}" | sed 's/,/, /g')

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
failed=0
for unit in "$@"; do
    module=${unit%%:*}
    parameters=()
    if [[ $unit == *:* ]]; then
        IFS=, read -r -a pairs <<< "${unit#*:}"
        for pair in "${pairs[@]}"; do
            parameters+=(-G "$pair")
        done
    fi
    folder=$work/$module
    mkdir -p "$folder/in"

    # reference from the old RTL
    if ! gatesyn ref --top "$module" --ignore-assertions --threads "$threads" "${library_options[@]}" \
        "${parameters[@]}" -o "$folder/in/reference.v" $(sources "$old_list") > "$folder/reference.log" 2>&1; then
        tail -5 "$folder/reference.log"
        echo "FAIL $module: no reference"
        failed=1
        continue
    fi

    # the new RTL through synthesis, without constraints
    {
        echo "set_thread_count $threads"
        for library in $LIBS; do
            echo "read_liberty $library"
        done
        echo "set_register_policy free"
        echo "set_design_rules -same_polarity"
        echo "read_rtl -top $module -ignore_assertions ${parameters[*]//-G/-parameter} $(sources "$new_list" | tr '\n' ' ')"
        echo "synthesize -stages $folder/stages"
        echo "write_hints $folder/in/hints"
        echo "write_netlist $folder/in/netlist.v"
    } > "$folder/synth.tcl"
    if ! gatesyn "$folder/synth.tcl" > "$folder/synth.log" 2>&1; then
        tail -5 "$folder/synth.log"
        echo "FAIL $module: synthesis of the new RTL"
        failed=1
        continue
    fi

    # the old RTL has no scan_en, so the candidate holds it at 0 inside
    if ! python3 - "$folder/in/netlist.v" "$module" << 'SCRIPT'
import re
import sys
path, module = sys.argv[1:]
text = open(path).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
names.remove("scan_en")
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
text, count = re.subn(r"^(\s*)input\s+scan_en\s*;", r"\1wire scan_en;\n\1assign scan_en = 1'b0;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no input scan_en")
open(path, "w").write(text)
SCRIPT
    then
        echo "FAIL $module: no scan_en to hold"
        failed=1
        continue
    fi

    cat > "$folder/job.yaml" << EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
clock_gates: as_enables
hints: ['in/hints']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF
    (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1)
    status=$?
    verdict=$(grep -h "Verdict" "$folder/run.log" | sed 's/.*Verdict: //' | cut -c1-120)
    if ((status == 0)); then
        echo "PASS $module: $verdict"
    else
        echo "FAIL $module: exit $status, ${verdict:-no verdict}"
        failed=1
    fi
done
exit $failed
