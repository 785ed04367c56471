#!/bin/sh
# The bound check must refuse grids with doubled constellation points, pilots and sync tones.
set -u
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/survivor_bounds.py"
log=$(mktemp)
trap 'rm -f "$log"' EXIT

python3 "$script" --quick --scale 2 > "$log" 2>&1
status=$?
cat "$log"

if [ "$status" -eq 0 ]; then
    echo "FAIL the bound check passed a grid beyond the specification"
    exit 1
fi
if ! grep -q "^FAIL model above bound: synthesis" "$log"; then
    echo "FAIL the bound check did not report the synthesis values above their bound"
    exit 1
fi
echo "PASS doubled grid refused (exit $status)"
