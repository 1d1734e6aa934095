#!/usr/bin/env bash
# Arguments: the folder of a timing-range run, the sign-off's report.json, its folder of timing by
# mode and corner, the limit against the sign-off (ns), the signed-off and the longer core period,
# then the --corner options of flow/timing_range.py.
set -u
cd "$(dirname "$0")/.."
run_dir=$1 report=$2 signoff_timing=$3 limit=$4 base=$5 long=$6
shift 6
corners=("$@")
python=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# the sign-off's timing is linked file by file, and a spoilt file replaces its link
fresh() {
    rm -rf "$work/tables" "$work/timing"
    mkdir -p "$work/tables"
    cp "$run_dir"/*.tsv "$work/tables/"
    cp "$report" "$work/report.json"
    for folder in "$signoff_timing"/*/*/; do
        folder=${folder%/}
        local copy=$work/timing/${folder#"$signoff_timing"/}
        mkdir -p "$copy"
        for file in sta.tsv effective.sdc; do
            [[ -e $folder/$file ]] && ln -s "$(realpath "$folder/$file")" "$copy/$file"
        done
    done
}

# the sign-off's name of a corner, from the --corner options
signoff_name() {
    local entry
    for entry in "${corners[@]}"; do
        [[ $entry == "$1="* ]] && echo "${entry#*=}"
    done
}

own() {
    local path=$1
    cp --remove-destination "$(realpath "$path")" "$path"
}

# a row of one file: FILE, a Python expression of the row's fields f that gives the new row
# (None drops it), and a test of f that picks the row
rewrite() {
    "$python" - "$1" "$2" "$3" <<'EOF'
import sys
path, change, pick = sys.argv[1:]
rows = []
hits = 0
for line in open(path).read().splitlines():
    f = line.split("\t")
    if eval(pick):
        hits += 1
        line = eval(change)
    if line is not None:
        rows.append(line)
if hits != 1:
    sys.exit(f"spoiling {path}: {hits} rows picked")
open(path, "w").write("\n".join(rows) + "\n")
EOF
}

# the worst slack of CHECK in one table, for spoilt values near the real one
slack() {
    awk -F '\t' -v check="$2" '$1 == "check" && $2 == check { print $3 }' "$work/tables/$1"
}

# an endpoint of KIND (setup or port) that one path group alone reaches, and is not the worst
single_end() {
    awk -F '\t' -v kind="$2" '$1 == "path" && $2 == "max" {
            key = $3 "\t" $5; count[key]++
            if (kind == "port" ? $7 == 1 && $3 == "output setup" : $7 == 0 && $3 == "setup") { slack[key] = $4 }
        }
        END { for (key in slack) if (count[key] == 1 && slack[key] > 1.0) { split(key, part, "\t"); print part[2]; exit } }' \
        "$work/tables/$1"
}

expect() {
    local name=$1 status=$2 message=$3
    "$python" flow/timing_range.py --tables "$work/tables" --base "$base" --period "$long" \
        --signoff "$work/report.json" --signoff-timing "$work/timing" --signoff-limit "$limit" "${corners[@]}" \
        > "$work/out" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $name: exit $got, expected $status"
        tail -5 "$work/out"
        failed=1
    elif ! grep -qE -- "$message" "$work/out"; then
        echo "FAIL $name: no line matching '$message'"
        tail -5 "$work/out"
        failed=1
    else
        echo "PASS $name: $(grep -m 1 -E -- "$message" "$work/out")"
    fi
}

fresh
expect unchanged 0 "^timing range: passed"

# the range
fresh
setup=$(slack "func_slow_$base.tsv" setup)
rewrite "$work/tables/func_slow_$long.tsv" "'\t'.join(f[:2] + ['%.6f' % ($setup - 0.001)] + f[3:])" \
    "f[:2] == ['check', 'setup']"
expect "setup worse at the longer period" 1 "^FAIL  func slow setup: -0\.001000 ns at the longer period"

fresh
hold=$(slack "func_fast_$long.tsv" hold)
rewrite "$work/tables/func_fast_$long.tsv" "'\t'.join(f[:2] + ['%.6f' % ($hold + 0.002)] + f[3:])" \
    "f[:2] == ['check', 'hold']"
expect "hold changed" 1 "^FAIL  func fast hold: changed by \+0\.002000 ns"

fresh
rewrite "$work/tables/func_typ_$long.tsv" "None" "f[:2] == ['check', 'recovery']"
expect "missing recovery row" 2 "func_typ_$long\.tsv: no row of recovery"

fresh
rewrite "$work/tables/shift_fast_$base.tsv" "None" "f == ['end']"
expect "cut table" 2 "shift_fast_$base\.tsv: no end line"

fresh
rm "$work/tables/shift_typ_$long.tsv"
expect "missing table" 2 "no table .*shift_typ_$long\.tsv"

fresh
rewrite "$work/tables/func_slow_$long.tsv" "'clock\tcore_clk\t%.6f' % $base" "f[:2] == ['clock', 'core_clk']"
expect "period not applied" 1 "^FAIL  func slow: core_clk timed at $base ns in the $long ns table"

fresh
rewrite "$work/tables/func_fast_$base.tsv" "line + '\n' + 'slack\tsetup\t0.1'" "f[0] == 'source'"
expect "unknown line" 2 "func_fast_$base\.tsv:2: line not understood"

fresh
for period in "$base" "$long"; do
    rewrite "$work/tables/func_typ_$period.tsv" "'check\tgate_setup_lane\tnone'" "f[:2] == ['check', 'gate_setup_lane']"
done
expect "gate enable without a path" 1 "^FAIL  func typ gate_setup_lane: no path"

# the sign-off's figures
fresh
"$python" - "$work/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["hold_slack_func_fast_1p32V_m40C_ns"] += 0.02
json.dump(report, open(sys.argv[1], "w"))
EOF
expect "sign-off disagrees" 1 "^FAIL  func fast hold: -0\.0[12][0-9]{2} ns from the sign-off"

fresh
"$python" - "$work/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["period_core_clk_ns"] = 7.8125
json.dump(report, open(sys.argv[1], "w"))
EOF
expect "sign-off at another period" 2 "signed off at core_clk 7\.8125 ns"

# every endpoint against the sign-off's
fresh
end=$(single_end "func_typ_$base.tsv" setup)
rewrite "$work/tables/func_typ_$base.tsv" "'\t'.join(f[:3] + ['%.6f' % (float(f[3]) + 0.0015)] + f[4:])" \
    "f[:3] == ['path', 'max', 'setup'] and f[4] == '$end'"
expect "one register endpoint 1.5 ps apart" 1 "^FAIL  func typ setup: 1 endpoints beyond 0\.001 ns, worst \+0\.0015 ns"

fresh
end=$(single_end "shift_fast_$base.tsv" setup)
rewrite "$work/tables/shift_fast_$base.tsv" "None" "f[:3] == ['path', 'max', 'setup'] and f[4] == '$end'"
expect "endpoint timed on one side only" 1 "^FAIL  shift fast: 1 endpoints timed on one side only"

fresh
port=$(single_end "func_slow_$base.tsv" port)
rewrite "$work/tables/func_slow_$base.tsv" "'\t'.join(f[:3] + ['%.6f' % (float(f[3]) - 0.002)] + f[4:])" \
    "f[:3] == ['path', 'max', 'output setup'] and f[4] == '$port'"
expect "output port 2 ps apart on the same reference" 1 "^FAIL  func slow output_setup: 1 endpoints beyond"

fresh
sdc=$work/timing/func/$(signoff_name slow)/effective.sdc
own "$sdc"
"$python" - "$sdc" "$port" <<'EOF'
import re, sys
path, port = sys.argv[1:]
lines = open(path).read().splitlines()
hits = 0
for number, line in enumerate(lines):
    if line.startswith("set_output_delay") and line.endswith("[get_ports {%s}]" % port) and "-reference_pin" in line:
        lines[number] = re.sub(r"-reference_pin \[get_pins \{[^}]+\}\]", "-reference_pin [get_pins {moved/CLK}]", line)
        hits += 1
if hits == 0:
    sys.exit(f"no referenced output delay of {port} in {path}")
open(path, "w").write("\n".join(lines) + "\n")
EOF
expect "output port on another reference" 0 "^listed func  slow   max output_setup +${port//[/\\[}"

fresh
rm "$work/timing/func/$(signoff_name fast)/sta.tsv"
expect "sign-off timing report missing" 2 "no sign-off timing report .*/func/.*/sta\.tsv"

exit $failed
