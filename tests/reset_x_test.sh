#!/usr/bin/env bash
# The arguments are the command that simulates a file list, as tests/reset/reset_x.sh takes it.
set -u
cd "$(dirname "$0")/.."
if (($# == 0)); then
    echo "FAIL no simulator command given"
    exit 1
fi
run=("$@")
netlist=${NETLIST:-build/pnr/place.v}
work=${WORK:-build/checks/reset_test}
mkdir -p "$work"
failed=0

expect() {
    local case=$1 status=$2 message=$3 design=$4
    local log=$work/$case.log
    tests/reset/reset_x.sh "$design" "$work/$case" "${run[@]}" > "$log" 2>&1
    local got=$?
    if [[ $got -ne $status ]]; then
        echo "FAIL $case: exit $got, expected $status"
        tail -5 "$log"
        failed=1
    elif ! grep -qF -- "$message" "$log"; then
        echo "FAIL $case: no line '$message' in $log"
        failed=1
    else
        echo "PASS $case: $(grep -F -m 1 -- "$message" "$log")"
    fi
}

# a copy of the RTL whose report bus keeps rpt_valid out of the block reset
bad=$work/no_reset_rtl
rm -rf "$bad"
mkdir -p "$bad"
cp -r rtl "$bad/rtl" \
    && patch -s -p1 -d "$bad" < tests/reset/report_out_no_reset.patch \
    && grep -v '^\s*\(#\|//\|$\)' rtl/files.f | sed "s|^|$bad/|" > "$bad/files.f" \
    || { echo "FAIL no faulty copy of the RTL"; exit 1; }

expect rtl 0 "PASS reset check" rtl/files.f
expect netlist 0 "PASS reset check" "$netlist"
expect no_reset 1 "FAIL rpt_valid: never known" "$bad/files.f"
expect missing 1 "FAIL reset check: no file" "$work/none.v"
exit $failed
