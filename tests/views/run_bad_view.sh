#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

block_dir=${1:?give the layout folder}
top=${2:-vanderhoof_txm}
lib_dir=${3:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib}
build_dir=${4:-$root/build/checks/$(basename "$block_dir")/timing_views_bad}
missed=0

# One altered view at one corner, checked in both modes. The arguments after the late
# shift name the failures that must appear, each as mode, side and port, and no other may.
refuse() {
  local name=$1 corner=$2 port=$3 tables=$4 late=$5
  shift 5
  local case_dir=$build_dir/$name
  mkdir -p "$case_dir/handoff"
  echo "case $name: $tables of $port late by $late ns at $corner"
  if ! tclsh "$root/tests/views/shift_arc.tcl" "$block_dir/handoff/${top}_$corner.lib" \
      "$case_dir/handoff/${top}_$corner.lib" "$port" "$tables" "$late"; then
    missed=$((missed + 1))
    return
  fi

  local status=0
  BLOCK_DIR=$block_dir DESIGN_TOP=$top KIT_LIB_DIR=$lib_dir VIEW_DIR=$case_dir/handoff \
      CHECK_DIR=$case_dir/check VIEW_CORNERS=$corner \
      sta -no_splash -exit "$root/scripts/check_timing_views.tcl" > "$case_dir/check.log" 2>&1 || status=$?
  grep -E '^FAIL|not judged|^timing views' "$case_dir/check.log" | sed 's/^/    /'

  local others found=1
  others=$(grep '^FAIL' "$case_dir/check.log")
  for expected in "$@"; do
    read -r mode side failed_port <<< "$expected"
    local line="FAIL $mode $corner $side $failed_port "
    grep -qF "$line" "$case_dir/check.log" || found=0
    others=$(grep -vF "$line" <<< "$others")
  done
  if [ $status -ne 0 ] && [ $found -eq 1 ] && [ -z "$others" ]; then
    echo "case $name: refused as it should be"
  else
    echo "case $name: not refused as it should be (exit $status, expected failures found: $found, others: $(grep -c . <<< "$others"))"
    missed=$((missed + 1))
  fi
}

# LATE OUTPUT ARC
# The rising delay of smp_valid's late arc grows by 100 ps at tt.
refuse late_arc tt_025C_1v80 smp_valid cell_rise 0.1 "func setup smp_valid" "shift setup smp_valid"

# SMALL ERROR ON A LONG PATH
# 30 ps on smp_valid at ss lies inside 2% of its path of about 5.6 ns, so only a fixed
# 20 ps limit refuses it. The test also fails where the difference is beyond 2% of the
# path, since the case would then no longer show that.
refuse small_late_arc ss_100C_1v60 smp_valid "cell_rise cell_fall" 0.03 "func setup smp_valid" "shift setup smp_valid"
share=$(awk -F'\t' '$1 == "port" && $2 == "smp_valid" && $4 == "max" {printf "%.3f", 0.02 * $6}' \
    "$build_dir/small_late_arc/check/func_ss_100C_1v60_flat_ports.txt" 2> /dev/null)
difference=$(sed -n 's/^FAIL func ss_100C_1v60 setup smp_valid .*difference \([-+0-9.]*\) .*/\1/p' \
    "$build_dir/small_late_arc/check.log" | tr -d +-)
if [ -n "$share" ] && [ -n "$difference" ] && awk -v share="$share" -v difference="$difference" \
    'BEGIN {exit !(difference <= share)}'; then
  echo "case small_late_arc: difference $difference ns within 2% of the path ($share ns)"
else
  echo "case small_late_arc: difference '$difference' ns is not within 2% of the path ('$share' ns)"
  missed=$((missed + 1))
fi

# LATE SCAN OUTPUT
# The functional comparison leaves the scan ports out, so only shift sees this arc.
refuse late_scan_arc ff_n40C_1v95 "scan_out[3]" "cell_rise cell_fall" 0.1 "shift setup scan_out[3]"

if [ $missed -ne 0 ]; then
  echo "timing view check: $missed of the altered views not refused as they should be"
  exit 1
fi
echo "timing view check refused every altered view"
