#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

block_dir=${1:?give the layout folder}
top=${2:-vanderhoof_txm}
build_dir=${3:-$root/build/checks/$(basename "$block_dir")/view_changes_bad}
corner=tt_025C_1v80
view=$block_dir/handoff/${top}_$corner.lib
missed=0

if [ ! -s "$view" ]; then
  echo "view changes: no view $view"
  exit 1
fi

# One edit of a copy of the view: the arguments are the pin, the timing type, the table
# and the action, which is "shift ROW COLUMN NS" or "remove", or "index" for the first
# template's last index_1 point. Only the late group is edited, which has no sdf_cond.
edit_view() {
  python3 - "$view" "$@" <<'EOF'
import re
import sys

source, target, pin, timing_type, table, action, *values = sys.argv[1:]
lines = open(source).read().split("\n")


def fail(message):
    sys.exit(f"cannot edit {source}: {message}")


if action == "index":
    at = next((i for i, line in enumerate(lines) if line.startswith("    index_1(\"")), None)
    if at is None:
        fail("no template index")
    points = re.search(r'"([^"]*)"', lines[at]).group(1).split(",")
    points[-1] = f"{float(points[-1]) + 0.001:g}"
    lines[at] = f'    index_1("{",".join(points)}");'
    open(target, "w").write("\n".join(lines))
    sys.exit(0)

# PIN, GROUP AND TABLE
start = lines.index(f'    pin("{pin}") {{') if f'    pin("{pin}") {{' in lines else fail(f"no pin {pin}")
group = None
for i in range(start + 1, len(lines)):
    if lines[i] == "    }":
        break
    if lines[i] == "      timing() {":
        end = lines.index("      }", i)
        body = lines[i:end]
        if f"        timing_type : {timing_type};" in body and not any("sdf_cond" in line for line in body):
            group = (i, end)
            break
if group is None:
    fail(f"{pin} has no late {timing_type} group")
table_at = next((i for i in range(*group) if lines[i].startswith(f"        {table}(")), None)
if table_at is None:
    fail(f"the {timing_type} group of {pin} has no {table}")
table_end = lines.index("        }", table_at)

# EDIT
if action == "remove":
    del lines[table_at:table_end + 1]
else:
    row, column, shift = int(values[0]), int(values[1]), float(values[2])
    line = lines[table_at + row]
    head, numbers, tail = re.match(r'^([^"]*")([^"]*)(".*)$', line).groups()
    numbers = numbers.split(",")
    was = float(numbers[column - 1])
    numbers[column - 1] = f"{was + shift:.5f}"
    lines[table_at + row] = head + ",".join(numbers) + tail
    print(f"{pin} {timing_type} {table} row {row} column {column}: {was} to {numbers[column - 1]}")
open(target, "w").write("\n".join(lines))
EOF
}

# The comparison must end with the given exit status and print every given line.
expect() {
  local name=$1 status=$2 corners=$3
  shift 3
  local case_dir=$build_dir/$name result=0
  python3 "$root/scripts/compare_views.py" "$block_dir/handoff" "$case_dir" "$top" $corners \
      > "$case_dir/changes.rst" 2>&1 || result=$?
  sed 's/^/    /' "$case_dir/changes.rst"
  local found=1
  for line in "$@"; do
    grep -qF -- "$line" "$case_dir/changes.rst" || { echo "case $name: no line '$line'"; found=0; }
  done
  if [ $result -eq "$status" ] && [ $found -eq 1 ]; then
    echo "case $name: exit $result as it should be"
  else
    echo "case $name: exit $result, expected $status"
    missed=$((missed + 1))
  fi
}

prepare() {
  rm -rf "${build_dir:?}/$1"
  mkdir -p "$build_dir/$1"
  echo "case $1"
}

# CHANGED VALUE
# One point of smp_valid's late rising delay grows by 50 ps and must be the only change.
prepare changed_value
if edit_view "$build_dir/changed_value/${top}_$corner.lib" smp_valid rising_edge cell_rise shift 3 2 0.05; then
  expect changed_value 0 $corner \
      "- +0.05000 ns, \`\`smp_valid\`\` from \`\`core_clk\`\`, rising_edge cell_rise" \
      "- 0 ns, every value equal"
else
  missed=$((missed + 1))
fi

# REMOVED ARC
prepare removed_arc
if edit_view "$build_dir/removed_arc/${top}_$corner.lib" cin_valid hold_rising fall_constraint remove; then
  expect removed_arc 1 $corner \
      "\`\`cin_valid\`\` from \`\`coder_clk\`\`, hold_rising fall_constraint is in the old view only"
else
  missed=$((missed + 1))
fi

# MOVED INDEX POINT
prepare moved_index
if edit_view "$build_dir/moved_index/${top}_$corner.lib" - - - index; then
  expect moved_index 1 $corner "has other index points, index_1 point"
else
  missed=$((missed + 1))
fi

# MISSING VIEW
# The copy holds the typical corner only, so the slow corner's view is missing.
prepare missing_view
cp "$view" "$build_dir/missing_view/"
expect missing_view 1 "$corner ss_100C_1v60" "${top}_ss_100C_1v60.lib: no such file"

if [ $missed -ne 0 ]; then
  echo "view changes: $missed of the altered views not reported as they should be"
  exit 1
fi
echo "view changes: every altered view reported as it should be"
