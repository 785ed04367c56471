#!/usr/bin/env bash
# The clock arrival check must refuse a capture register that is off its tree.
set -euo pipefail
cd "$(dirname "$0")/../.."

block_dir=${1:-build/vanderhoof_txm}
bad_dir=${2:-build/checks/clock_arrival_bad}
mkdir -p "$bad_dir"
python3 tests/clock/late_capture.py "$block_dir/final.v" "$bad_dir/final.v"
ln -sfn "$(realpath "$block_dir/views")" "$bad_dir/views"
for spef in "$block_dir"/final_*.spef; do
  ln -sfn "$(realpath "$spef")" "$bad_dir/$(basename "$spef")"
done

if BLOCK_DIR=$bad_dir sta -no_splash -exit scripts/check_clock_arrival.tcl > "$bad_dir/check.log" 2>&1; then
  echo "clock arrival check passed a capture register off its tree"
  exit 1
fi
# The refusal must name an SRAM port's capture registers, not only the skew over all
# registers, which a layout may already miss.
if ! grep -qE "^FAIL .* port [0-9]+: macro clock" "$bad_dir/check.log"; then
  grep -E "^FAIL" "$bad_dir/check.log" | head -3
  echo "clock arrival check did not refuse the late capture register at its SRAM port"
  exit 1
fi
grep -E "^FAIL .* port [0-9]+: macro clock" "$bad_dir/check.log" | head -3
echo "clock arrival check refused the late capture register"
