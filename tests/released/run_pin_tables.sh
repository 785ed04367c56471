#!/bin/bash
# The pin and macro tables read from a layout must equal the committed ones, and a copy of
# the layout with one pin or one macro moved must be refused.
set -euo pipefail

usage="usage: run_pin_tables.sh DEF CHECK_DIR PIN_TABLE MACRO_TABLE LEF..."
def=${1:?$usage}
check_dir=${2:?$usage}
pin_table=${3:?$usage}
macro_table=${4:?$usage}
shift 4
[ $# -gt 0 ] || { echo "$usage"; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$check_dir" && mkdir -p "$check_dir"

# The first line names the DEF that the table was read from.
compare_tables() {
    local layout=$1
    local name=$2
    shift 2
    python3 "$root/scripts/pin_table.py" "$layout" --lef "$@" \
        --pins "$check_dir/${name}_pins.rst" --macros "$check_dir/${name}_macros.rst" > "$check_dir/$name.log" 2>&1 \
        || { cat "$check_dir/$name.log"; echo "FAIL pin_table.py could not read $layout"; return 2; }
    diff <(tail -n +2 "$pin_table") <(tail -n +2 "$check_dir/${name}_pins.rst") > "$check_dir/${name}_pins.diff" \
        && diff <(tail -n +2 "$macro_table") <(tail -n +2 "$check_dir/${name}_macros.rst") > "$check_dir/${name}_macros.diff"
}

# LAYOUT
compare_tables "$def" layout "$@" || {
    head -20 "$check_dir"/layout_*.diff
    echo "FAIL the pins or macros of $def differ from $pin_table and $macro_table"
    exit 1
}
echo "pin and macro tables of $def equal the committed ones"

# BAD CASES
# The first pin 0.46 um east, and the filter-state macro u_filter_ram0 4.6 um east.
awk '/^PINS /{pins = 1} pins && !moved && /\+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)/ {
        match($0, /\+ (FIXED|PLACED) \( -?[0-9]+/); text = substr($0, RSTART, RLENGTH)
        split(text, part, " "); sub(/\+ (FIXED|PLACED) \( -?[0-9]+/, part[1] " " part[2] " ( " (part[4] + 460)); moved = 1
    } {print}' "$def" > "$check_dir/pin_moved.def"
awk '!moved && /u_filter_ram0\.u_macro .*\+ FIXED \( [0-9]+ [0-9]+ \)/ {
        match($0, /\+ FIXED \( [0-9]+/); x = substr($0, RSTART + 10, RLENGTH - 10)
        sub(/\+ FIXED \( [0-9]+/, "+ FIXED ( " (x + 4600)); moved = 1
    } {print}' "$def" > "$check_dir/macro_moved.def"
for case in pin_moved macro_moved; do
    cmp --silent "$def" "$check_dir/$case.def" && { echo "FAIL the bad case $case is not different"; exit 1; }
    status=0
    compare_tables "$check_dir/$case.def" "$case" "$@" || status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL the table compare passed $case"
        exit 1
    elif [ $status -eq 2 ]; then
        exit 1
    fi
    echo "the table compare refused $case: $(cat "$check_dir/$case"_*.diff | grep -c '^[<>]') lines differ"
done
