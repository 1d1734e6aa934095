#!/usr/bin/env bash
# Each SDC given stands alone: clocks and port budgets written out as numbers, no sourced file,
# no reference pin and no absolute path.
set -u
failed=0
for sdc in "$@"; do
    problems=()
    [[ -s $sdc ]] || problems+=("missing or empty")
    grep -qw source "$sdc" && problems+=("says 'source' at line $(grep -nw -m 1 source "$sdc" | cut -d: -f1)")
    grep -q -- '-reference_pin' "$sdc" && problems+=("keeps a reference pin")
    grep -qE '(^|[[:space:]{"])/[[:alnum:]_.]' "$sdc" && problems+=("names an absolute path")
    grep -q '^create_clock ' "$sdc" || problems+=("creates no clock")
    grep -qE '^set_(input|output)_delay -?[0-9.]+ -clock ' "$sdc" || problems+=("has no port budget")
    if ((${#problems[@]})); then
        printf 'FAIL  %s: %s\n' "$sdc" "$(IFS=,; echo "${problems[*]}" | sed 's/,/, /g')"
        failed=1
    else
        echo "ok    $sdc"
    fi
done
(($# > 0)) || { echo "FAIL  no SDC given"; failed=1; }
exit $failed
