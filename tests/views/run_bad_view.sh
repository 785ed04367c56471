#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

block_dir=${1:?give the layout folder}
top=${2:-vanderhoof_txm}
lib_dir=${3:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib}
build_dir=${4:-$root/build/checks/$(basename "$block_dir")/timing_views_bad}
corner=tt_025C_1v80
port=smp_valid
mkdir -p "$build_dir/handoff"

# LATE OUTPUT ARC
# The rising delay of smp_valid's late arc grows by 100 ps. At tt its path is about 3 ns, so
# the limit is 60 ps, and no other port may fail.
tclsh "$root/tests/views/shift_arc.tcl" "$block_dir/handoff/${top}_$corner.lib" \
    "$build_dir/handoff/${top}_$corner.lib" $port cell_rise 0.1 || exit 1

status=0
BLOCK_DIR=$block_dir DESIGN_TOP=$top KIT_LIB_DIR=$lib_dir VIEW_DIR=$build_dir/handoff \
    CHECK_DIR=$build_dir/check VIEW_CORNERS=$corner \
    sta -no_splash -exit "$root/scripts/check_timing_views.tcl" > "$build_dir/check.log" 2>&1 || status=$?
sed 's/^/    /' "$build_dir/check.log"
others=$(grep '^FAIL' "$build_dir/check.log" | grep -v "^FAIL $corner setup $port " | wc -l)
if [ $status -ne 0 ] && grep -q "^FAIL $corner setup $port " "$build_dir/check.log" && [ "$others" -eq 0 ]; then
  echo "timing view check refused the shifted arc of $port"
else
  echo "timing view check did not refuse the shifted arc of $port alone as it should (exit $status, $others other failures)"
  exit 1
fi
