#!/usr/bin/env bash
# Usage: spares_check_test.sh CHANGE LAYOUT_SYNTH CHANGED_SYNTH OPTIONS..., with the trial change
# in spare cells, the synthesis of the layout's RTL and that of the changed RTL, then the stage's
# other options but --synth, --change, --patch and --summary. Each spoilt copy of the change must be
# refused with its own reason.
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}

if (($# < 3)); then
    echo "FAIL usage: $0 CHANGE LAYOUT_SYNTH CHANGED_SYNTH OPTIONS..."
    exit 1
fi
change=$1
layout_synth=$2
changed_synth=$3
shift 3
common=("$@")
for file in "$change" "$layout_synth" "$changed_synth"; do
    [[ -f $file ]] || { echo "FAIL no file $file"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
refused=0

expect_refusal() {
    local name=$1 synth=$2 spoilt=$3 message=$4
    "$python" flow/eco_spares.py --synth "$synth" --change "$spoilt" "${common[@]}" --patch "$work/patch.tcl" \
        --summary "$work/summary.txt" > "$work/log" 2>&1
    local status=$?
    if [[ $status -eq 0 ]]; then
        echo "FAIL $name: the stage accepted it"
        failed=1
    elif ! grep -qF -- "$message" "$work/log"; then
        echo "FAIL $name: no line '$message'"
        tail -3 "$work/log"
        failed=1
    else
        echo "ok   $name: $(grep -F -- "$message" "$work/log" | head -1)"
        refused=$((refused + 1))
    fi
}

# a copy of the change with one text replaced, which must be there exactly once
spoil() {
    "$python" - "$change" "$work/$1.toml" "$2" "$3" <<'PYTHON'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"'{old}' is not once in the change file")
open(target, "w").write(text.replace(old, new))
PYTHON
}

# the synthesis of the layout's own RTL, which lacks the new register
expect_refusal "layout's own synthesis" "$layout_synth" "$change" "the patch is not applied"

# bit 12 loaded from write data bit 13: a CTRL write needs 20 address bits at 0, which random
# patterns almost never give, so only the proof finds it
spoil load 'A1 = "q:u_config_regs.wdata[12]"' 'A1 = "q:u_config_regs.wdata[13]"' || failed=1
expect_refusal "bit loaded from write data bit 13" "$changed_synth" "$work/load.toml" \
    "differ from the patched RTL by proof"

# read data bit 12 built on the old next state of bit 13
spoil read 'inputs = { A = "d:u_config_regs.core_rdata[12]" }' 'inputs = { A = "d:u_config_regs.core_rdata[13]" }' \
    || failed=1
expect_refusal "read data from bit 13's next state" "$changed_synth" "$work/read.toml" \
    "differ from the patched RTL under random patterns"

# a hold buffer that feeds only a scan input rewired: neither the random patterns nor the proof of
# register inputs see it, so only the search for the inputs that the change reaches does. The
# buffer is taken from the layout: one whose register's own net is full, so that the stage finds
# the signal on the buffer's output, or the fullest where a route has none (release 5.2's has 7
# loads at most), rewired to another register whose net has room
start=""
for ((index = 0; index < ${#common[@]}; index++)); do
    [[ ${common[index]} == --start ]] && start=${common[index + 1]:-}
done
[[ -f $start ]] || { echo "FAIL no start netlist among the options"; exit 1; }
read -r hold_gate hold_source hold_other hold_target < <("$python" - "$start" <<'PYTHON'
import re
import sys

token = re.compile(r"\{[^}]*\}|\S+")
masters, inputs, drivers, loads = {}, {}, {}, {}
for line in open(sys.argv[1]):
    if not line.startswith("inst "):
        continue
    words = [word[1:-1] if word.startswith("{") else word for word in token.findall(line)]
    name = words[1]
    masters[name] = words[2]
    pins = words[8:]
    for pin, net, direction in zip(pins[0::3], pins[1::3], pins[2::3]):
        if direction == "OUTPUT":
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
            inputs[(name, pin)] = net


def register(instance):
    return instance.replace("\\", "").split("$")[0]


cases, spare = [], []
for net, (driver, _) in sorted(drivers.items()):
    if not driver.startswith("hold") or len(loads.get(net, [])) != 1 or loads[net][0][1] != "SCD":
        continue
    source = inputs.get((driver, "A"))
    if source is None or drivers.get(source, ("", ""))[1] != "Q":
        continue
    entry = (masters[driver], register(drivers[source][0]), register(loads[net][0][0]))
    (cases if len(loads[source]) >= 8 else spare).append((len(loads[source]), entry))
if not spare:
    sys.exit("no hold buffer on a scan input")
if not cases:
    cases = [max(spare, key=lambda case: case[0])]
gate, source, target = cases[0][1]
other = next(entry[1] for _, entry in spare if entry[1] != source)
print(gate, source, other, target)
PYTHON
) || { echo "FAIL no hold buffer of a scan input found in $start"; exit 1; }
spoil scan 'output = "rdata12_next"' "output = \"rdata12_next\"

[[signal]]
name = \"scan_hold\"
function = \"q('$hold_source')\"

[[rewire]]
signal = \"scan_hold\"
gate = \"$hold_gate\"
inputs = { A = \"q:$hold_other\" }
changes = [\"$hold_target\"]" || failed=1
expect_refusal "hold buffer of a scan input rewired" "$changed_synth" "$work/scan.toml" \
    "inputs that the patched synthesis lacks"

# a register named as changed whose input stays as it is
spoil unchanged 'D = "n:rdata12_next"' 'D = "n:rdata12_next"

[[rewire]]
register = "u_config_regs.enable"
D = "d:u_config_regs.enable"' || failed=1
expect_refusal "register that the change leaves" "$changed_synth" "$work/unchanged.toml" "the change does not apply"

if [[ $failed -ne 0 ]]; then
    echo "spare-cell stage tests: failed, $refused of 5 refused as expected"
    exit 1
fi
echo "spare-cell stage tests: passed, 5 spoilt changes refused"
