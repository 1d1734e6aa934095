#!/usr/bin/env bash
# Arguments: the folder of a timing-range run, the sign-off's report.json, the signed-off and the
# longer core period, then the --corner options of flow/timing_range.py.
set -u
cd "$(dirname "$0")/.."
run_dir=$1 report=$2 base=$3 long=$4
shift 4
corners=("$@")
python=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

fresh() {
    rm -rf "$work/tables"
    mkdir -p "$work/tables"
    cp "$run_dir"/*.tsv "$work/tables/"
    cp "$report" "$work/report.json"
}

# a row of one table: FILE, a Python expression of the row's fields f that gives the new row
# (None drops it), and a test of f that picks the row
rewrite() {
    "$python" - "$work/tables/$1" "$2" "$3" <<'EOF'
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

expect() {
    local name=$1 status=$2 message=$3
    "$python" flow/timing_range.py --tables "$work/tables" --base "$base" --period "$long" \
        --signoff "$work/report.json" --signoff-limit 0.010 "${corners[@]}" > "$work/out" 2>&1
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

fresh
setup=$(slack "func_slow_$base.tsv" setup)
rewrite "func_slow_$long.tsv" "'\t'.join(f[:2] + ['%.6f' % ($setup - 0.001)] + f[3:])" "f[:2] == ['check', 'setup']"
expect "setup worse at the longer period" 1 "^FAIL  func slow setup: -0\.001000 ns at the longer period"

fresh
hold=$(slack "func_fast_$long.tsv" hold)
rewrite "func_fast_$long.tsv" "'\t'.join(f[:2] + ['%.6f' % ($hold + 0.002)] + f[3:])" "f[:2] == ['check', 'hold']"
expect "hold changed" 1 "^FAIL  func fast hold: changed by \+0\.002000 ns"

fresh
rewrite "func_typ_$long.tsv" "None" "f[:2] == ['check', 'recovery']"
expect "missing recovery row" 2 "func_typ_$long\.tsv: no row of recovery"

fresh
rewrite "shift_fast_$base.tsv" "None" "f == ['end']"
expect "cut table" 2 "shift_fast_$base\.tsv: no end line"

fresh
rm "$work/tables/shift_typ_$long.tsv"
expect "missing table" 2 "no table .*shift_typ_$long\.tsv"

fresh
rewrite "func_slow_$long.tsv" "'clock\tcore_clk\t%.6f' % $base" "f[:2] == ['clock', 'core_clk']"
expect "period not applied" 1 "^FAIL  func slow: core_clk timed at $base ns in the $long ns table"

fresh
rewrite "func_fast_$base.tsv" "line + '\n' + 'slack\tsetup\t0.1'" "f[0] == 'source'"
expect "unknown line" 2 "func_fast_$base\.tsv:2: line not understood"

fresh
for period in "$base" "$long"; do
    rewrite "func_typ_$period.tsv" "'check\tgate_setup_lane\tnone'" "f[:2] == ['check', 'gate_setup_lane']"
done
expect "gate enable without a path" 1 "^FAIL  func typ gate_setup_lane: no path"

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

exit $failed
