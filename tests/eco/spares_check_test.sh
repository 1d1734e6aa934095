#!/usr/bin/env bash
# The spare-cell stage must refuse a layout that the patch does not change, and a change that
# differs from the patched RTL. Arguments: the release and the patched synthesis, then the stage's
# other options but --synth, --change, --patch and --summary.
set -u
cd "$(dirname "$0")/../.."
release_synth=$1
eco_synth=$2
shift 2
common=("$@")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

expect_refusal() {
    local name=$1 synth=$2 change=$3 message=$4
    python3 flow/eco_spares.py --synth "$synth" --change "$change" "${common[@]}" --patch "$work/patch.tcl" \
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
    fi
}

# a copy of the change with one gate spoilt
spoil() {
    python3 - eco/spares.toml "$work/$1.toml" "$2" "$3" <<'PYTHON'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if old not in text:
    sys.exit(f"no '{old}' in the change file")
open(target, "w").write(text.replace(old, new))
PYTHON
}

# the release 2.0 synthesis: no patch
expect_refusal "layout without the patch" "$release_synth" eco/spares.toml "the patch is not applied"

# the flag's hold path on the withdrawal of buffer 1 alone
spoil swapped 'inputs = { A = "s:no_withdrawal0", B = "n:neither_kept_nor_withdrawal1" }' \
    'inputs = { A = "s:no_withdrawal1", B = "n:neither_kept_nor_withdrawal1" }' || failed=1
expect_refusal "flag without buffer 0" "$eco_synth" "$work/swapped.toml" "differ from the patched RTL"

# the REVISION decode with a NOR for its NAND
spoil nor $'cell = "sg13g2_nand2_1"\ninputs = { A = "n:register_decode_low"' \
    $'cell = "sg13g2_nor2_1"\ninputs = { A = "n:register_decode_low"' || failed=1
expect_refusal "REVISION decode NOR for NAND" "$eco_synth" "$work/nor.toml" "differ from the patched RTL"

# a read of REVISION with address bit 1 set answered OKAY, which random patterns seldom reach: the
# proof finds it
spoil unaligned 'inputs = { A = "q:u_config_regs.address[0]", B = "q:u_config_regs.address[1]" }' \
    'inputs = { A = "q:u_config_regs.address[0]", B = "q:u_config_regs.address[0]" }' || failed=1
expect_refusal "unaligned REVISION read" "$eco_synth" "$work/unaligned.toml" "differ from the patched RTL by proof"

if [[ $failed -ne 0 ]]; then
    echo "spare-cell stage tests: failed"
    exit 1
fi
echo "spare-cell stage tests: passed"
