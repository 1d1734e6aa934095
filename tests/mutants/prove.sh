#!/usr/bin/env bash
# Arguments: WORK, the RTL folder of release 2.1 and optionally the head's RTL folder (rtl unless
# given). Proves mutant 111 of the release 2.0 draw equal to release 2.1's RTL at the ports of
# search_control, under the bridge's hold of its write data, and proves that config_regs gives
# that hold; the units that gained gates in release 3.0 equaled release 2.1's. Proves smp_first
# never reset (mutant 95 of the release 3.0 draw, 94 of the release 4.0 and 4.1 draws) equal to
# the head's smp_first whenever smp_valid is 1 and from the first
# clock edge after a reset, and proves that the lanes read smp_first only with smp_valid and the
# search control only in SEARCH_RUN. Each proof also runs on a bad input and must fail there.
set -u
cd "$(dirname "$0")/../.."

if (($# < 2 || $# > 3)); then
    echo "FAIL usage: $0 WORK RELEASE_RTL [HEAD_RTL]"
    exit 1
fi
top=$1
release=$2
head=${3:-rtl}
rm -rf "$top" && mkdir -p "$top/release" "$top/head" || { echo "FAIL cannot make $top"; exit 1; }
[[ -f $release/core/search_control.sv ]] || { echo "FAIL no release RTL in $release"; exit 1; }
[[ -f $head/core/search_control.sv ]] || { echo "FAIL no head RTL in $head"; exit 1; }
cp $release/core/search_control.sv $release/core/sw_port_arbiter.sv $release/core/config_regs.sv \
    $release/lib/sync_bit.sv $release/lib/sram_1p_256x32.sv $release/lib/sram_1p_512x64.sv \
    tests/mutants/*.sv tests/mutants/*.sby "$top/release" \
    || { echo "FAIL cannot copy the release sources"; exit 1; }
cp $head/core/search_control.sv $head/core/sw_port_arbiter.sv $head/lib/sync_bit.sv $head/lib/sram_1p_256x32.sv \
    $head/lib/sram_1p_512x64.sv $head/core/capture_reader.sv $head/core/lane.sv $head/core/nco.sv \
    $head/core/rotator.sv $head/core/correlator.sv $head/core/sincos_table.sv $head/lib/clock_gate.sv \
    tests/mutants/*.sv tests/mutants/*.sby "$top/head" \
    || { echo "FAIL cannot copy the sources"; exit 1; }
# the proofs read the SRAM wrappers as black boxes, whose port lists the Verilog front end takes
# without the wrappers' concurrent assertions
sed -i '/assert property/d' "$top/head/sram_1p_512x64.sv" || { echo "FAIL cannot copy the SRAM wrapper"; exit 1; }

# the proofs of the earlier draws on release 2.1's RTL, whose lines they name
work=$top/release

# mutant 111: table_wdata loaded when the software port is not granted
python3 tests/mutants/mutate.py $release/core/search_control.sv "$work/search_control_mutant.sv" \
    --module search_control_mutant \
    --change 415 "if (sw_grant) begin" "if (!sw_grant) begin table_wdata <= sw_wdata; end if (sw_grant) begin" \
    --change 416 "table_wdata <= sw_wdata;" "" || { echo "FAIL mutant 111 not written"; exit 1; }

# bad input of the bridge proof: the access fields loaded whenever the request is seen
python3 tests/mutants/mutate.py $release/core/config_regs.sv "$work/config_regs_loaded.sv" --module config_regs \
    --change 196 "(bridge_step == BRIDGE_IDLE) && req_sync" "req_sync" \
    || { echo "FAIL bad bridge not written"; exit 1; }

# the proofs of the release 3.0 draw on the head's RTL, whose lines are found by text, because the
# patches of a release move them
work=$top/head

# UNIT TEXT: the number of the one line of the head's unit that holds TEXT
at() {
    local found
    found=$(grep -nF -- "$2" "$head/core/$1.sv" | cut -d: -f1)
    if [[ $(echo "$found" | wc -w) -ne 1 ]]; then
        echo "FAIL $head/core/$1.sv holds '$2' on lines '$found', not once" >&2
        return 1
    fi
    echo "$found"
}
port_line=$(at capture_reader "output logic        smp_first,") \
    && load_line=$(at capture_reader "smp_q <= near_word[15:0];") \
    && lane_line=$(at lane "smp_valid && smp_first") \
    && search_line=$(at search_control "(search_state == SEARCH_RUN) & smp_first") \
    || exit 1

# smp_first never reset: the mutant's register, loaded every clock and never reset, beside the
# RTL's in one reader, as smp_first_mutant
python3 tests/mutants/mutate.py $head/core/capture_reader.sv "$work/capture_reader_mutant.sv" \
    --module capture_reader_mutant \
    --change $port_line "output logic        smp_first," "output logic        smp_first, output logic smp_first_mutant," \
    --change $load_line "smp_q <= near_word[15:0];" "smp_q <= near_word[15:0]; smp_first_mutant <= near_first;" \
    || { echo "FAIL smp_first mutant not written"; exit 1; }

# bad input of the reset proof: the mutant's register never loaded
python3 tests/mutants/mutate.py $head/core/capture_reader.sv "$work/capture_reader_unloaded.sv" \
    --module capture_reader_mutant \
    --change $port_line "output logic        smp_first," "output logic        smp_first, output logic smp_first_mutant," \
    --change $load_line "smp_q <= near_word[15:0];" "smp_q <= near_word[15:0]; smp_first_mutant <= smp_first_mutant;" \
    || { echo "FAIL bad capture reader not written"; exit 1; }

# bad inputs of the reader proofs: smp_first read alone
python3 tests/mutants/mutate.py $head/core/lane.sv "$work/lane_ungated.sv" --module lane \
    --change $lane_line "smp_valid && smp_first" "smp_first" || { echo "FAIL bad lane not written"; exit 1; }
python3 tests/mutants/mutate.py $head/core/search_control.sv "$work/search_control_ungated.sv" --module search_control \
    --change $search_line "(search_state == SEARCH_RUN) & smp_first" "smp_first" \
    || { echo "FAIL bad search control not written"; exit 1; }

passed=0
failed=0

expect() {
    local work=$top/$1
    shift
    local config=$1 task=$2 status=$3
    local log=$work/${config}_$task.log
    (cd "$work" && timeout 600 sby -f "$config.sby" "$task") > "$log" 2>&1
    if grep -q "DONE ($status, rc=" "$log"; then
        passed=$((passed + 1))
        echo "PASS $config $task: $status as expected, $(grep -m 1 -o 'Elapsed clock time.*' "$log")"
    else
        failed=$((failed + 1))
        echo "FAIL $config $task: not $status (see $log)"
        grep "DONE\|summary" "$log" | tail -3
    fi
}

# the masked wrapper's input net is the one allowed to differ
printf 'u_lane.smp_first\nu_search_control.smp_first\n' > "$top/head/first_blacklist"

# register by register from any common state, so the masked input is never read
equal() {
    local work=$top/head
    local name=$1 status=$2 read=$3
    local log=$work/$name.log
    (cd "$work" && timeout 600 yosys -p "$read; proc; memory; async2sync; setattr -mod -unset top; flatten; \
        opt_clean; equiv_make -blacklist first_blacklist ${name%_*}_plain ${name%_*}_masked equiv; \
        hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert") > "$log" 2>&1
    local got=$?
    local ok=0
    if [[ $status == equal && $got -eq 0 ]]; then
        ok=1
    elif [[ $status == different && $got -ne 0 ]] && grep -q 'unproven \$equiv cells' "$log"; then
        ok=1
    fi
    if ((ok)); then
        passed=$((passed + 1))
        echo "PASS $name: $status with smp_first masked, $(grep -o 'Found [0-9]* \$equiv cells in equiv:' "$log" | tail -1 | cut -d' ' -f2) nets compared"
    else
        failed=$((failed + 1))
        echo "FAIL $name: not $status (see $log)"
    fi
}

lane_sources="clock_gate_cell.sv clock_gate.sv sincos_table.sv nco.sv rotator.sv correlator.sv"
lane_read="read_slang --top lane_plain --top lane_masked --ignore-assertions $lane_sources"

search_read() {
    echo "read_verilog -sv -lib sram_1p_256x32.sv sram_1p_512x64.sv; \
        read_slang --top search_control --ignore-assertions sw_port_arbiter.sv clock_gate_cell.sv clock_gate.sv $1; proc; \
        expose -input search_control/w:uw_rdata search_control/w:hyp_rdata; delete t:sram_1p_*; \
        expose search_control/w:uw_enable search_control/w:uw_write search_control/w:uw_address \
        search_control/w:hyp_enable search_control/w:hyp_write search_control/w:hyp_address \
        search_control/w:hyp_write_high search_control/w:table_wdata search_control/w:search_state; \
        read_verilog -sv search_first.sv"
}

expect release table_wdata proof PASS
expect release table_wdata free_wdata FAIL
expect release bridge_fields proof PASS
expect release bridge_fields loaded FAIL
expect head smp_first_reset proof PASS
expect head smp_first_reset reach PASS
expect head smp_first_reset unloaded FAIL
equal lane_first equal "$lane_read lane.sv lane_first.sv"
equal lane_ungated different "$lane_read lane_ungated.sv lane_first.sv"
equal search_first equal "$(search_read search_control.sv)"
equal search_ungated different "$(search_read search_control_ungated.sv)"

echo "$passed passed, $failed failed"
((failed == 0 && passed == 11))
