#!/usr/bin/env bash
# Argument: OUT. Writes release 3.0's capture front end, capture reader, two-port wrapper and
# synchronizer, each with _release added to its module name and to the names it instantiates.
set -eu
mkdir -p "$1"
out=$(cd "$1" && pwd)
cd "$(dirname "$0")/../../.."

release=ac673cc
for file in cross/capture core/capture_reader lib/sram_2p_512x32 lib/sync_bit; do
    unit=$(basename "$file")
    git show "$release:rtl/$file.sv" \
        | sed -e 's/^module \([a-z0-9_]*\) /module \1_release /' \
            -e 's/^\( *\)sync_bit \(u_[a-z0-9_]*\) (/\1sync_bit_release \2 (/' \
        > "$out/${unit}_release.sv"
    grep -q "^module ${unit}_release " "$out/${unit}_release.sv"
done
test "$(grep -c '^ *sync_bit_release u_' "$out/capture_release.sv")" -eq 4
