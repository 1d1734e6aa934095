#!/usr/bin/env bash
# Argument: OUT. Writes release 3.0's history unit, its software port arbiter and its SRAM wrapper
# with _release added to their module names.
set -eu
mkdir -p "$1"
out=$(cd "$1" && pwd)
cd "$(dirname "$0")/../../.."

release=ac673cc
for file in rtl/core/history.sv rtl/core/sw_port_arbiter.sv rtl/lib/sram_1p_256x64.sv; do
    unit=$(basename "$file" .sv)
    git show "$release:$file" \
        | sed -e 's/^module \([a-z0-9_]*\) /module \1_release /' \
            -e 's/^\( *\)\(sw_port_arbiter\|sram_1p_256x64\) \(u_[a-z0-9_]*\) (/\1\2_release \3 (/' \
        > "$out/${unit}_release.sv"
    grep -q "^module ${unit}_release " "$out/${unit}_release.sv"
done
test "$(grep -c '_release u_' "$out/history_release.sv")" -eq 4
