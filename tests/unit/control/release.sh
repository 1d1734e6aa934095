#!/usr/bin/env bash
# Argument: OUT. Writes release 3.0's search control, configuration registers, software port
# arbiter, report queue and hypothesis memory wrapper with _release after each module name, with
# release 4.1's change in them: the software port keeps the memory for four cycles instead of six,
# and CTRL holds WATCHDOG in bits 11:9 beside REVISION 0x0000_0401.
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

# release 4.1's change
sed -i "s/(wait_count == 3'd6)/(wait_count == 3'd4)/" "$out/sw_port_arbiter_release.sv"
grep -q "(wait_count == 3'd4));" "$out/sw_port_arbiter_release.sv"
sed -i -e "s/REVISION_VALUE = 32'h0000_0201;/REVISION_VALUE = 32'h0000_0401;/" \
    -e "s/^\( *\)localparam logic \[31:0\] REVISION_VALUE = .*/&\n\1logic [2:0] watchdog_extra;/" \
    -e "s/{25'd0, filter_shift, 3'd0, enable}/{20'd0, watchdog_extra, 2'd0, filter_shift, 3'd0, enable}/" \
    -e "s/^\( *\)filter_shift <= 3'd3;/&\n\1watchdog_extra <= 3'd0;/" \
    -e "s/^\( *\)filter_shift <= wdata\[6:4\];/&\n\1watchdog_extra <= wdata[11:9];/" \
    "$out/config_regs_release.sv"
grep -q "REVISION_VALUE = 32'h0000_0401;" "$out/config_regs_release.sv"
test "$(grep -c "watchdog_extra" "$out/config_regs_release.sv")" -eq 4
