#!/bin/bash
# The comparison must refuse a layout that differs from the released one in one placement.
set -euo pipefail

usage="usage: run_bad_compare.sh COMMIT CLONE_DIR BLOCK_DIR CASE_DIR [DESIGN [LAYOUT]]"
commit=${1:?$usage}
clone=${2:?$usage}
block=${3:?$usage}
case_dir=${4:?$usage}
design=${5:-vanderhoof_txm}
layout=${6:-$design}
root=$(cd "$(dirname "$0")/../.." && pwd)

rm -rf "$case_dir"
mkdir -p "$case_dir/synth"
[ -f "$block/synth/$design.v" ] && cp "$block/synth/$design.v" "$case_dir/synth/"

# One placed cell moves by one site.
awk '!moved && /\+ PLACED \( [0-9]+ [0-9]+ \)/ {
        match($0, /\+ PLACED \( [0-9]+/); x = substr($0, RSTART + 11, RLENGTH - 11)
        sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( " (x + 460)); moved = 1
    } {print}' "$block/final.def" > "$case_dir/final.def"
cmp --silent "$block/final.def" "$case_dir/final.def" && { echo "the bad case is not different"; exit 1; }

if "$root/scripts/compare_released.sh" "$commit" "$clone" "$case_dir" 1 "$design" "$layout" \
    > "$case_dir/compare.log" 2>&1; then
    cat "$case_dir/compare.log"
    echo "compare_released passed a $layout layout with a moved cell"
    exit 1
fi
echo "compare_released refused a $layout layout with a moved cell:"
grep "^FAIL" "$case_dir/compare.log"
