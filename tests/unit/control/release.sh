#!/usr/bin/env bash
# Argument: OUT. Writes release 3.0's search control, configuration registers, software port
# arbiter, report queue and hypothesis memory wrapper with _release after each module name.
set -eu
mkdir -p "$1"
out=$(cd "$1" && pwd)
cd "$(dirname "$0")/../../.."

release=ac673cc
for file in core/search_control core/sw_port_arbiter core/config_regs core/report_out lib/sram_1p_512x64; do
    unit=$(basename $file)
    git show "$release:rtl/$file.sv" \
        | sed -e 's/^module \([a-z0-9_]*\) /module \1_release /' \
            -e 's/^\( *\)\(sw_port_arbiter\|sram_1p_512x64\) \(u_[a-z_]*\) (/\1\2_release \3 (/' \
        > "$out/${unit}_release.sv"
    grep -q "^module ${unit}_release " "$out/${unit}_release.sv"
done
test "$(grep -c '_release u_' "$out/search_control_release.sv")" -eq 2
