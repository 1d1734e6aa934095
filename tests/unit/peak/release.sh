#!/usr/bin/env bash
# Arguments: OUT and optionally KEEP. Writes the peak merge of release 3.0 with its select stage,
# software port and memory wrapper as *_release modules. With KEEP its software port keeps the
# memory for KEEP cycles of a waiting request instead of six.
set -eu
mkdir -p "$1"
out=$(cd "$1" && pwd)
cd "$(dirname "$0")/../../.."

release=ac673cc
for file in core/peak_merge core/peak_select core/sw_port_arbiter lib/sram_1p_512x64; do
    unit=$(basename "$file")
    git show "$release:rtl/$file.sv" \
        | sed -e 's/^module \([a-z0-9_]*\) /module \1_release /' \
            -e 's/^\( *\)\(peak_select\|sw_port_arbiter\|sram_1p_512x64\) \(#(\|u_[a-z0-9_]*\)/\1\2_release \3/' \
        > "$out/${unit}_release.sv"
    grep -q "^module ${unit}_release " "$out/${unit}_release.sv"
done
test "$(grep -c '_release \(#(\|u_\)' "$out/peak_merge_release.sv")" -eq 6
if (($# > 1)); then
    sed -i "s/(wait_count == 3'd6)/(wait_count == 3'd$2)/" "$out/sw_port_arbiter_release.sv"
    grep -q "(wait_count == 3'd$2));" "$out/sw_port_arbiter_release.sv"
fi
