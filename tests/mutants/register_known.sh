#!/usr/bin/env bash
# Arguments: WORK, config_regs.sv and the library units that it instantiates. Proves bit 0 of the
# register offset held at 0 in the decode of known offsets (mutant 3 of the release 2.1 draw,
# mutant 28 of the release 3.0 and 4.0 draws) equal to the RTL at the ports of config_regs, and
# the release 2.0 decode, which ends at ID, different there.
set -u
if (($# < 3)); then
    echo "FAIL usage: $0 WORK CONFIG_REGS LIBRARY..."
    exit 1
fi
work=$1
source=$2
shift 2
library=("$@")
for file in "$source" "${library[@]}"; do
    [[ -f $file ]] || { echo "FAIL no $file"; exit 1; }
done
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
    timeout 600 yosys -p "read_slang --top config_regs --top config_regs_mutant $source $work/$name.sv ${library[*]}; \
        proc; async2sync; setattr -mod -unset top; flatten; opt_clean; \
        equiv_make config_regs config_regs_mutant equiv; hierarchy -top equiv; \
        equiv_simple -seq 2; equiv_induct; equiv_status -assert" > "$work/$name.log" 2>&1
    local got=$?
    local ok=0
    local compared
    compared=$(grep -o 'Found [0-9]* \$equiv cells in equiv:' "$work/$name.log" | tail -1 | cut -d' ' -f2)
    if ((${compared:-0} == 0)); then
        ok=0
    elif [[ $status == equal && $got -eq 0 ]]; then
        ok=1
    elif [[ $status == different && $got -ne 0 ]] && grep -q 'unproven \$equiv cells' "$work/$name.log"; then
        ok=1
    fi
    if ((ok)); then
        passed=$((passed + 1))
        echo "PASS $name: $status at the ports of config_regs, $compared nets compared"
    else
        failed=$((failed + 1))
        echo "FAIL $name: not $status (see $work/$name.log)"
    fi
}
expect mutant equal
expect release different
echo "$passed passed, $failed failed"
((failed == 0 && passed == 2))
