#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

build_dir=${1:-$root/build/checks/reset_x_bad}
rm -rf "$build_dir/source"
mkdir -p "$build_dir"

# UNRESET OUTPUT
# smp_valid keeps its unknown start value through the reset. The check must report it.
python3 "$root/tests/reset/drop_output_reset.py" "$root" "$build_dir/source" || exit 1

status=0
"$root/tools/check_reset_x.sh" --source-root "$build_dir/source" --build "$build_dir" > "$build_dir/check.log" 2>&1 || status=$?
sed 's/^/    /' "$build_dir/check.log"
if [ $status -ne 0 ] && grep -q '^FAIL rtl: smp_valid unknown' "$build_dir/check.log"; then
  echo "reset check refused the unreset smp_valid"
else
  echo "reset check did not refuse the unreset smp_valid as it should (exit $status)"
  exit 1
fi
