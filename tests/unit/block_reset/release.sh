#!/usr/bin/env bash
# Usage: release.sh WORK RTL COMMAND..., where RTL is the rtl folder of release 5.1 and COMMAND
# LIST --top BENCH simulates. Runs the benches of tests/unit/block_reset on that RTL. Passes only
# if every bench fails with the fault of release 5.1: a sample read in a block reset whose ports
# rise in steps answered OKAY with the answer of the fourth read before the reset.
set -u
cd "$(dirname "$0")/../../.."

fail() {
    echo "FAIL block reset release: $*"
    exit 1
}

(($# >= 3)) || fail "usage: $0 WORK RTL COMMAND..."
work=$1
rtl=$(cd "$2" 2> /dev/null && pwd) || fail "no folder $2"
shift 2
simulate=("$@")
[[ -f $rtl/files.f ]] || fail "no file list $rtl/files.f"
grep -q "assign smp_ready = !smp_open && !smp_reset_sync;" "$rtl/cross/ahb_slave.sv" \
    && grep -q "assign smp_in_reset = ~smp_rst_n_s;" "$rtl/cross/clock_reset.sv" \
    || fail "$rtl is not the RTL of release 5.1"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

sed "s|^rtl/|$rtl/|" "$rtl/files.f" > "$work/files.f"
! grep -q "^rtl/" "$work/files.f" || fail "$work/files.f still names rtl/"

stale="^FAIL fab and smp, then core, sample( and core)? reads: .*, 4 sample reads before, .* read 0x58000 .* OKAY with 0x534d5000, expected 0x00000000"
lists=(tests/unit/block_reset/*.f)
((${#lists[@]} == 4)) || fail "expected 4 file lists in tests/unit/block_reset, found ${#lists[@]}"

for list in "${lists[@]}"; do
    bench=tb_$(basename "$list" .f)
    log=$work/$bench.log
    sed "s|^-f rtl/files.f$|-f $work/files.f|" "$list" > "$work/$bench.f"
    grep -q "^-f $work/files.f$" "$work/$bench.f" && ! grep -q "^rtl/\|^-f rtl/" "$work/$bench.f" \
        || fail "$work/$bench.f does not point to release 5.1"
    timeout "${SIM_TIMEOUT:-600}" "${simulate[@]}" "$work/$bench.f" --top "$bench" > "$log" 2>&1
    status=$?
    ((status != 124)) || fail "$bench: no end within ${SIM_TIMEOUT:-600} s, see $log"
    ! grep -q "^PASS $bench" "$log" || fail "$bench passed on release 5.1, see $log"
    grep -q -E "^FAIL $bench: [0-9]+ failed checks$" "$log" || fail "$bench: no failing verdict, see $log"
    grep -q -E -- "$stale" "$log" || fail "$bench reports no stale sample answer, see $log"
    printf 'PASS %s fails on release 5.1 with a stale sample answer, %s\n' "$bench" \
        "$(grep -E "^FAIL $bench: " "$log" | sed 's/^[^:]*: //')"
done

echo "PASS block reset release"
