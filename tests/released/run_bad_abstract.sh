#!/bin/bash
# The abstract compares must refuse a layout with one macro or one pin moved, and an abstract
# with one pin moved, but pass an abstract whose antenna figures alone differ.
set -euo pipefail

usage="usage: run_bad_abstract.sh RELEASED_DEF RELEASED_LEF DEF LEF BANNED_TABLE CASE_DIR"
released_def=${1:?$usage}
released_lef=${2:?$usage}
def=${3:?$usage}
lef=${4:?$usage}
banned=${5:?$usage}
case_dir=${6:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$case_dir" && mkdir -p "$case_dir"

# BAD CASES
# One filter-state macro 4.6 um east, one pin 0.46 um east in the layout and in the abstract,
# and one antenna figure changed.
awk '!moved && /u_filter_ram0\.u_macro .*\+ FIXED \( [0-9]+ [0-9]+ \)/ {
        match($0, /\+ FIXED \( [0-9]+/); x = substr($0, RSTART + 10, RLENGTH - 10)
        sub(/\+ FIXED \( [0-9]+/, "+ FIXED ( " (x + 4600)); moved = 1
    } {print}' "$def" > "$case_dir/macro_moved.def"
awk '/^ *- cin_valid \+ NET/ {pin = 1} pin && !moved && /\+ FIXED \( [0-9]+ [0-9]+ \)/ {
        match($0, /\+ FIXED \( [0-9]+/); x = substr($0, RSTART + 10, RLENGTH - 10)
        sub(/\+ FIXED \( [0-9]+/, "+ FIXED ( " (x + 460)); moved = 1
    } {print}' "$def" > "$case_dir/pin_moved.def"
awk '/^ *PIN cin_valid$/ {pin = 1} pin && !moved && $1 == "RECT" {
        $2 = sprintf("%.2f", $2 + 0.46); $4 = sprintf("%.2f", $4 + 0.46); $0 = "        " $0; moved = 1
    } {print}' "$lef" > "$case_dir/pin_moved.lef"
awk '!changed && $1 == "ANTENNAGATEAREA" {$2 = sprintf("%.6f", $2 * 2); $0 = "    " $0; changed = 1} {print}' \
    "$lef" > "$case_dir/antenna_changed.lef"
for file in macro_moved.def pin_moved.def; do
    cmp --silent "$def" "$case_dir/$file" && { echo "the bad case $file is not different"; exit 1; }
done
for file in pin_moved.lef antenna_changed.lef; do
    cmp --silent "$lef" "$case_dir/$file" && { echo "the bad case $file is not different"; exit 1; }
done

# REFUSED
expect_refused() {
    local name=$1 expected=$2
    shift 2
    if "$@" > "$case_dir/$name.log" 2>&1; then
        cat "$case_dir/$name.log"; echo "the compare passed $name"; exit 1
    elif ! grep -q "$expected" "$case_dir/$name.log"; then
        cat "$case_dir/$name.log"; echo "the compare refused $name without '$expected'"; exit 1
    fi
    echo "refused $name: $(grep -m1 "$expected" "$case_dir/$name.log" | cut -c1-200)"
}
expect_refused macro_moved.def "^FAIL macro: [a-z_.]*u_filter_ram0.u_macro" \
    python3 "$root/scripts/check_eco.py" "$released_def" "$case_dir/macro_moved.def" --banned "$banned" --no-cell-bound
expect_refused pin_moved.def "^FAIL pin: cin_valid" \
    python3 "$root/scripts/check_eco.py" "$released_def" "$case_dir/pin_moved.def" --banned "$banned" --no-cell-bound
expect_refused pin_moved.lef "^FAIL [a-z0-9_]* cin_valid" \
    python3 "$root/scripts/compare_abstract.py" "$released_lef" "$case_dir/pin_moved.lef"

# PASSED
python3 "$root/scripts/compare_abstract.py" "$released_lef" "$case_dir/antenna_changed.lef" > "$case_dir/antenna_changed.lef.log" 2>&1 \
    || { cat "$case_dir/antenna_changed.lef.log"; echo "the compare refused an abstract whose antenna figures alone differ"; exit 1; }
echo "passed antenna_changed.lef: $(grep '^abstract' "$case_dir/antenna_changed.lef.log")"
