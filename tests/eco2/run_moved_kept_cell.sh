#!/bin/bash
# The ECO check must refuse a level ECO layout in which one kept cell has moved by one site.
set -euo pipefail

usage="usage: run_moved_kept_cell.sh KIT_ECO_DEF LEVEL_ECO_DEF BANNED_CELLS CASE_DIR"
kit_def=${1:?$usage}
level_def=${2:?$usage}
banned=${3:?$usage}
case_dir=${4:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)

rm -rf "$case_dir"
mkdir -p "$case_dir"

# The first placed cell that the kit ECO holds with the same master moves by one site.
awk 'NR == FNR {
        if ($1 == "-" && $4 == "+" && / PLACED \( /) {
            kept[$2 " " $3] = 1
        }
        next
    }
    !moved && $1 == "-" && (($2 " " $3) in kept) && /\+ PLACED \( [0-9]+ [0-9]+ \)/ {
        match($0, /\+ PLACED \( [0-9]+/); x = substr($0, RSTART + 11, RLENGTH - 11)
        sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( " (x + 460)); moved = 1
        print $2 > "/dev/stderr"
    } {print}' "$kit_def" "$level_def" > "$case_dir/final.def" 2> "$case_dir/moved.txt"
cmp --silent "$level_def" "$case_dir/final.def" && { echo "the bad case is not different"; exit 1; }

if python3 "$root/scripts/check_eco.py" "$kit_def" "$case_dir/final.def" --banned "$banned" \
    --limit-percent 6 --held-places > "$case_dir/check.log" 2>&1; then
    cat "$case_dir/check.log"
    echo "check_eco passed a level ECO layout in which $(cat "$case_dir/moved.txt") moved"
    exit 1
fi
grep -q "^FAIL instances: 1 cells that keep their master moved" "$case_dir/check.log" \
    || { cat "$case_dir/check.log"; echo "check_eco refused the layout for another reason"; exit 1; }
echo "check_eco refused a level ECO layout in which $(cat "$case_dir/moved.txt") moved:"
grep "^FAIL" "$case_dir/check.log"
