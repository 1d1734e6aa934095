#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/lane/unit}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"
python3 "$here/lane_cases.py" "$work/cases" --seed "$seed"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module tb_lane -Mdir "$work/obj" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$root/rtl/lib/sram_2p_512x32.sv" \
    "$root/tests/unit/cross/sg13g2_slgcp_1.sv" \
    "$root/rtl/lib/clock_gate.sv" \
    "$root/rtl/core/capture_reader.sv" \
    "$root/rtl/core/sincos_table.sv" \
    "$root/rtl/core/nco.sv" \
    "$root/rtl/core/rotator.sv" \
    "$root/rtl/core/correlator.sv" \
    "$root/rtl/core/lane.sv" \
    "$here/tb_lane.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

"$work/obj/Vtb_lane" "+cases=$work/cases"
