#!/usr/bin/env bash
# Arguments: config_regs.sv, sync_bit.sv and WORK. Proves mutant 3 of the release 2.1 draw (bit 0
# of the register offset held at 0 in the decode of known offsets) equal to the RTL at the ports of
# config_regs, and the release 2.0 decode, which ends at ID, different there.
set -u
if (($# != 3)); then
    echo "FAIL usage: $0 CONFIG_REGS SYNC_BIT WORK"
    exit 1
fi
source=$1
sync_bit=$2
work=$3
rm -rf "$work" && mkdir -p "$work" || { echo "FAIL cannot make $work"; exit 1; }
line=$(grep -n "assign register_known = (register_offset <= REG_REVISION);" "$source" | cut -d: -f1)
if [[ -z $line ]]; then
    echo "FAIL $source has no decode of known offsets up to REVISION"
    exit 1
fi
mutate() {
    python3 "$(dirname "$0")/mutate.py" "$source" "$work/$1.sv" --module config_regs_mutant \
        --change "$line" "(register_offset <= REG_REVISION)" "$2" || { echo "FAIL $1 not written"; exit 1; }
}
mutate mutant "({register_offset[3:1], 1'b0} <= REG_REVISION)"
mutate release "(register_offset <= REG_ID)"

passed=0
failed=0
expect() {
    local name=$1 status=$2
    timeout 600 yosys -q -p "read_slang --top config_regs --top config_regs_mutant $source $work/$name.sv $sync_bit; \
        proc; async2sync; setattr -mod -unset top; flatten; opt_clean; \
        equiv_make config_regs config_regs_mutant equiv; hierarchy -top equiv; \
        equiv_simple -seq 2; equiv_induct; equiv_status -assert" > "$work/$name.log" 2>&1
    local got=$?
    local ok=0
    if [[ $status == equal && $got -eq 0 ]]; then
        ok=1
    elif [[ $status == different && $got -ne 0 ]] && grep -q 'unproven \$equiv cells' "$work/$name.log"; then
        ok=1
    fi
    if ((ok)); then
        passed=$((passed + 1))
        echo "PASS $name: $status at the ports of config_regs"
    else
        failed=$((failed + 1))
        echo "FAIL $name: not $status (see $work/$name.log)"
    fi
}
expect mutant equal
expect release different
echo "$passed passed, $failed failed"
((failed == 0 && passed == 2))
