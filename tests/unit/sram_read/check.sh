#!/usr/bin/env bash
# Arguments: WORK, then the command that simulates a file list, called as COMMAND LIST --top
# tb_sram_read PLUSARGS. Legal reads must pass. A read on two edges in a row must fail through
# the wrapper's assertion, and a wrapper that loads its read register on the first edge must
# fail the data check.
set -u
cd "$(dirname "$0")/../../.."

if (($# < 2)); then
    echo "FAIL usage: $0 WORK COMMAND..."
    exit 1
fi
if [[ -z ${PDK_ROOT:-} ]]; then
    echo "FAIL PDK_ROOT is not set"
    exit 1
fi
work=$1
shift
run=("$@")
rm -rf "$work" && mkdir -p "$work" || { echo "FAIL cannot make $work"; exit 1; }

# a copy of a wrapper with one line changed, in a file list of its own
spoil() {
    local name=$1 wrapper=$2 from=$3 to=$4
    mkdir -p "$work/$name"
    sed "s/$from/$to/" "rtl/lib/$wrapper.sv" > "$work/$name/$wrapper.sv"
    if [[ $(diff "rtl/lib/$wrapper.sv" "$work/$name/$wrapper.sv" | grep -c '^>') -ne 1 ]]; then
        echo "FAIL $name: the change does not apply"
        return 1
    fi
    sed "s#^rtl/lib/$wrapper.sv\$#$work/$name/$wrapper.sv#" tests/unit/sram_read/sram_read.f > "$work/$name.f"
}

spoil early_two_port sram_2p_512x32 'if (b_read_due) begin' 'if (b_read_issued) begin' || exit 1
spoil early_one_port sram_1p_512x64 'if (read_due) begin' 'if (read_issued) begin' || exit 1

passed=0
failed=0

# CASE LIST STATUS MESSAGE PLUSARGS: STATUS is pass or fail, MESSAGE a line that the log must hold
expect() {
    local case=$1 list=$2 status=$3 message=$4
    shift 4
    local log=$work/$case.log
    timeout "${SIM_TIMEOUT:-300}" "${run[@]}" "$list" --top tb_sram_read "$@" > "$log" 2>&1
    local got=$?
    local verdict=fail
    if ((got == 0)) && grep -q "^PASS tb_sram_read" "$log" && ! grep -q "^FAIL" "$log"; then
        verdict=pass
    fi
    if ((got == 124)); then
        echo "FAIL $case: no end, see $log"
        failed=$((failed + 1))
    elif [[ $verdict != "$status" ]]; then
        echo "FAIL $case: $verdict, expected $status (see $log)"
        failed=$((failed + 1))
    elif ! grep -qE -- "$message" "$log"; then
        echo "FAIL $case: no line '$message' in $log"
        failed=$((failed + 1))
    else
        echo "PASS $case: $status, $(grep -E -m 1 -- "$message" "$log" | sed 's/^ *//')"
        passed=$((passed + 1))
    fi
}

list=tests/unit/sram_read/sram_read.f
expect legal "$list" pass "^PASS tb_sram_read"
expect back_to_back_two_port "$list" fail "u_two_port\.b_read_then_idle" +back_to_back=two_port
expect back_to_back_one_port "$list" fail "u_one_port\.read_then_idle" +back_to_back=one_port
expect early_two_port "$work/early_two_port.f" fail "^FAIL two-port read"
expect early_one_port "$work/early_one_port.f" fail "^FAIL single-port read"

echo "$passed passed, $failed failed"
((failed == 0 && passed == 5))
