#!/usr/bin/env bash
# Prints a file list of the kit's standard-cell and SRAM models for a gate-level run.
set -eu
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
macros=${SRAM_MACROS:-RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

files=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for macro in $macros; do
    files+=("$kit/sg13g2_sram/verilog/$macro.v")
done

echo "+define+FUNCTIONAL"
for file in "${files[@]}"; do
    if [[ ! -f $file ]]; then
        echo "no model $file" >&2
        exit 1
    fi
    echo "$file"
done
