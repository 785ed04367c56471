#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

netlist=${1:?give the netlist whose copy gets a short chain}
build_dir=${2:-$root/build/checks/scan_shift_bad}
top=${3:-vanderhoof_txm}
mkdir -p "$build_dir"

# SHORT CHAIN
# One core_clk chain loses its last flop, so the chains no longer add up to the core_clk
# flops of the netlist. The check must refuse the copy.
python3 "$root/tests/scan/scan_netlist.py" shorten "$netlist" "$build_dir/short_chain.v" || exit 1

status=0
"$root/tools/check_scan_shift.sh" "$build_dir/short_chain.v" "$build_dir" "$top" > "$build_dir/check.log" 2>&1 || status=$?
sed 's/^/    /' "$build_dir/check.log"
if [ $status -ne 0 ] && grep -q '^FAIL chains 1 to 7 hold' "$build_dir/check.log"; then
  echo "scan shift check refused the short chain"
else
  echo "scan shift check did not refuse the short chain as it should (exit $status)"
  exit 1
fi
