#!/usr/bin/env bash
# Usage: set_limit.sh FILE LIMIT, for a copy of the scheduler
set -u

file=${1:-}
limit=${2:-}
pattern="localparam logic \[3:0\] QUIET_LIMIT = 4'd[0-9]+;"

[[ -f $file ]] || { echo "no scheduler $file"; exit 1; }
[[ $limit =~ ^[0-9]+$ ]] && ((limit < 16)) || { echo "limit $limit is not 0 to 15"; exit 1; }
(($(grep -c -E "$pattern" "$file") == 1)) || { echo "QUIET_LIMIT not found once in $file"; exit 1; }
sed -i -E "s/$pattern/localparam logic [3:0] QUIET_LIMIT = 4'd$limit;/" "$file"
grep -q "QUIET_LIMIT = 4'd$limit;" "$file" || { echo "QUIET_LIMIT not set in $file"; exit 1; }
