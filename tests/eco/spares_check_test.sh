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

# a copy of the change with one line spoilt
spoil() {
    python3 - eco/spares.toml "$work/$1.toml" "$2" "$3" <<'PYTHON'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"'{old}' is not once in the change file")
open(target, "w").write(text.replace(old, new))
PYTHON
}

# the release 4.0 synthesis: no patch
expect_refusal "layout without the patch" "$release_synth" eco/spares.toml "the patch is not applied"

# the limit's top bit from field bits 0 and 2
spoil field_high 'inputs = { A = "n:watchdog1_n", B = "n:watchdog2_n" }' \
    'inputs = { A = "n:watchdog0_n", B = "n:watchdog2_n" }' || failed=1
expect_refusal "limit from the wrong field bit" "$eco_synth" "$work/field_high.toml" "differ from the patched RTL"

# the hold's wrap on any cycle without a wake, instead of when the low bits are 0
spoil wrap 'inputs = { A = "n:hold_high_n", B = "s:hold_running" }' \
    'inputs = { A = "n:hold_high_n", B = "s:wake" }' || failed=1
expect_refusal "hold wraps before the low bits reach 0" "$eco_synth" "$work/wrap.toml" "differ from the patched RTL"

# WATCHDOG bit 0 loaded from write data bit 10: a CTRL write needs 20 address bits at 0, which
# random patterns almost never give, so only the proof finds it
spoil load 'inputs = { A = "n:watchdog_load", B = "q:u_config_regs.wdata[9]" }' \
    'inputs = { A = "n:watchdog_load", B = "q:u_config_regs.wdata[10]" }' || failed=1
expect_refusal "field bit 0 from write data bit 10" "$eco_synth" "$work/load.toml" "differ from the patched RTL by proof"

# the peak merge's grant compare from the count's NAND gate of bits 0 and 1 instead of their XNOR
# gate, which grants at counts 4 and 6
spoil keep "function = \"~(q('u_peak_merge.sw_wait[0]') ^ q('u_peak_merge.sw_wait[1]'))\"" \
    "function = \"~(q('u_peak_merge.sw_wait[0]') & q('u_peak_merge.sw_wait[1]'))\"" || failed=1
expect_refusal "peak merge keep compare from the count's NAND gate" "$eco_synth" "$work/keep.toml" \
    "differ from the patched RTL"

# a buffer that feeds only a scan input rewired: neither the random patterns nor the proof of
# register inputs see it, so only the search for the inputs that the change reaches does
spoil scan 'changes = ["u_peak_merge.sw_busy", "u_peak_merge.sw_go"]' \
    'changes = ["u_peak_merge.sw_busy", "u_peak_merge.sw_go"]

[[signal]]
name = "scan_hold"
function = "q('"'"'u_peak_merge.mem_address[0][5]'"'"')"

[[rewire]]
signal = "scan_hold"
gate = "sg13g2_buf_1"
inputs = { A = "q:u_peak_merge.mem_address[0][4]" }
changes = ["u_peak_merge.sw_go"]' || failed=1
expect_refusal "buffer of a scan input rewired" "$eco_synth" "$work/scan.toml" "inputs that the patched synthesis lacks"

# a register named as changed that the patch leaves as it is
spoil unchanged 'changes = ["u_scheduler.withdrawn[0]", "u_scheduler.withdrawn[1]"]' \
    'changes = ["u_scheduler.withdrawn[0]", "u_scheduler.withdrawn[1]", "u_config_regs.enable"]' || failed=1
expect_refusal "register that the patch leaves" "$eco_synth" "$work/unchanged.toml" "the change does not apply"

if [[ $failed -ne 0 ]]; then
    echo "spare-cell stage tests: failed"
    exit 1
fi
echo "spare-cell stage tests: passed"
