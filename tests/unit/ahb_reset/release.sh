#!/usr/bin/env bash
# Usage: release.sh WORK RTL COMMAND..., where RTL is the rtl folder of release 5.0 and COMMAND
# LIST --top BENCH simulates. Runs the benches of tests/unit/ahb_reset and
# tests/unit/capture_answer on that RTL. Passes only if every bench fails, and fails with each
# fault that release 5.0 is known to have around domain resets.
set -u
cd "$(dirname "$0")/../../.."

fail() {
    echo "FAIL ahb reset release: $*"
    exit 1
}

(($# >= 3)) || fail "usage: $0 WORK RTL COMMAND..."
work=$1
rtl=$(cd "$2" 2> /dev/null && pwd) || fail "no folder $2"
shift 2
simulate=("$@")
[[ -f $rtl/files.f ]] || fail "no file list $rtl/files.f"
grep -q "smp_tag <= (smp_tag == 2'd3) ? 2'd1 : smp_tag + 2'd1;" "$rtl/cross/ahb_slave.sv" \
    && ! grep -q "bridge_rst_n" "$rtl/cross/ahb_slave.sv" \
    || fail "$rtl is not the RTL of release 5.0"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

sed "s|^rtl/|$rtl/|" "$rtl/files.f" > "$work/files.f"
! grep -q "^rtl/" "$work/files.f" || fail "$work/files.f still names rtl/"

# the faults of release 5.0, as the top-level benches report them
late="ended in (1[7-9]|[2-9][0-9]) cycles"
top_faults=(
    "^FAIL first cycle, fab_clk running, write CTRL on edge 2: OKAY with no wait state"
    "^FAIL first cycle, fab_clk running, write CTRL on edge 2: write 0x00000 OKAY, reads 0x[0-9a-f]{8}, written"
    "^FAIL first cycle, fab_clk stopped, write CTRL on edge 2: OKAY with no wait state"
    "^FAIL core reset [0-9.]+ ns, [^:]*: (read|write) 0x[0-9a-f]{5} $late"
    "^FAIL core reset [0-9.]+ ns, write CTRL: write 0x00000 ERROR, reads"
    "^FAIL core reset [0-9.]+ ns, read REPORTED, write CTRL: write 0x00000 ERROR, reads"
    "^FAIL core reset [0-9.]+ ns, [^:]*push REQUEST: 0 pushes OKAY, QUEUE_COUNT [0-7] to [1-8]"
    "^FAIL fabric reset inside a core reset, read (CTRL|ID): read 0x000(00|18) $late"
    "^FAIL fabric reset inside a sample reset, [^:]*: read 0x5[0-9a-f]{4} $late"
)

# and the unit bench of the sample end: a sample reset clears an answer that is held
capture_faults=(
    "^FAIL 0x5[0-9a-f]{4}( refused)?, reset [0-9] edges and [0-9.]+ ns after the answer: held answer changed from tag [1-3] error [01] data 0x[0-9a-f]{8} to tag 0 error 0"
)

# BENCH LIST PATTERN...: the bench must end with its failing verdict and report every pattern
expect_faults() {
    local bench=$1 list=$2
    shift 2
    local log=$work/$bench.log
    local start status seconds missing=0
    start=$EPOCHREALTIME
    timeout "${SIM_TIMEOUT:-600}" "${simulate[@]}" "$list" --top "$bench" > "$log" 2>&1
    status=$?
    seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
    ((status != 124)) || fail "$bench: no end within ${SIM_TIMEOUT:-600} s, see $log"
    ! grep -q "^PASS $bench" "$log" || fail "$bench passed on release 5.0, see $log"
    grep -q -E "^FAIL $bench: [0-9]+ failed checks$" "$log" || fail "$bench: no failing verdict, see $log"
    for pattern in "$@"; do
        if ! grep -q -E -- "$pattern" "$log"; then
            echo "FAIL ahb reset release: $bench reports no line '$pattern'"
            missing=$((missing + 1))
        fi
    done
    ((missing == 0)) || fail "$bench: $missing faults of release 5.0 not found, see $log"
    printf 'PASS %s fails on release 5.0 with all %d faults, %s, in %s s\n' "$bench" "$#" \
        "$(grep -E "^FAIL $bench: " "$log" | sed 's/^[^:]*: //')" "$seconds"
}

for list in tests/unit/ahb_reset/*.f; do
    bench=tb_$(basename "$list" .f)
    sed "s|^-f rtl/files.f$|-f $work/files.f|" "$list" > "$work/$bench.f"
    grep -q "^-f $work/files.f$" "$work/$bench.f" && ! grep -q "^rtl/\|^-f rtl/" "$work/$bench.f" \
        || fail "$work/$bench.f does not point to release 5.0"
    expect_faults "$bench" "$work/$bench.f" "${top_faults[@]}"
done

# release 5.0's sample end has no port for the block reset, which its sample reset stood for
list=tests/unit/capture_answer/capture_answer.f
bench_file=tests/unit/capture_answer/tb_capture_answer.sv
sed '/^        \.bridge_rst_n   (bridge_rst_n),$/d' "$bench_file" > "$work/tb_capture_answer.sv"
[[ $(diff "$bench_file" "$work/tb_capture_answer.sv" | grep -c '^<') -eq 1 ]] \
    || fail "the block reset port is not connected once in $bench_file"
sed -e "s|^rtl/|$rtl/|" -e "s|^$bench_file$|$work/tb_capture_answer.sv|" "$list" > "$work/tb_capture_answer.f"
grep -q "^$rtl/cross/capture.sv$" "$work/tb_capture_answer.f" && grep -q "^$work/tb_capture_answer.sv$" "$work/tb_capture_answer.f" \
    && ! grep -q "^rtl/\|^tests/" "$work/tb_capture_answer.f" \
    || fail "$work/tb_capture_answer.f does not point to release 5.0"
expect_faults tb_capture_answer "$work/tb_capture_answer.f" "${capture_faults[@]}"

echo "PASS ahb reset release"
