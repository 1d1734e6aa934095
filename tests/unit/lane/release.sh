#!/usr/bin/env bash
# Argument: OUT. Writes the lane of release 2.1 as lane_release, with its units renamed alike.
set -eu
mkdir -p "$1"
out=$(cd "$1" && pwd)
cd "$(dirname "$0")/../../.."

release=7ddee6a
for unit in lane nco rotator correlator sincos_table; do
    git show "$release:rtl/core/$unit.sv" \
        | sed -e 's/^module \([a-z_]*\) /module \1_release /' \
            -e 's/^\( *\)\(nco\|rotator\|correlator\|sincos_table\) \(u_[a-z]*\) (/\1\2_release \3 (/' \
        > "$out/${unit}_release.sv"
    grep -q "^module ${unit}_release " "$out/${unit}_release.sv"
done
test "$(grep -c '_release u_' "$out/lane_release.sv" "$out/rotator_release.sv" | awk -F: '{ n += $2 } END { print n }')" -eq 4
