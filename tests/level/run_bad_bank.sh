#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build_dir=${1:-$root/build/checks/level_bank_bad}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
run=six_settings
rm -rf "$build_dir"
mkdir -p "$build_dir"

# BANK COPIED BY A WRITE
# A copy of the patched configuration also copies a carrier's pending settings into its
# active bank whenever a settings packet for that carrier is written. In six_settings a packet
# for carrier 2 is written during carrier 2's own filter pass of symbol 2, so the bank changes
# in mid-pass and the bank check must stop the run there.
read -r -a rtl_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("designs/vanderhoof_txm6.json"))["files"]))')"
read -r -a defines <<< "$(python3 -c '
import json
design = json.load(open("designs/vanderhoof_txm6.json"))
defines = dict(design["defines"] or {})
defines.update(design["bench"]["defines"] or {})
print(" ".join("-D%s=%s" % item for item in defines.items()))')"
config=""
for index in "${!rtl_files[@]}"; do
  if [ "$(basename "${rtl_files[$index]}")" = txm_config.sv ]; then
    config=${rtl_files[$index]}
    rtl_files[$index]=$build_dir/txm_config.sv
  fi
done
if [ -z "$config" ] || [ ! -f "$config" ]; then
  echo "FAIL the derivative's txm_config.sv is missing (run make eco2-src)"
  exit 1
fi
sed 's/^\( *assign take_pending = \)decided \&\& !tag_distance\[5\];$/\1(decided \&\& !tag_distance[5]) || write;/' \
  "$config" > "$build_dir/txm_config.sv"
if cmp -s "$config" "$build_dir/txm_config.sv"; then
  echo "FAIL the copy enable of the settings banks was not found in $config"
  exit 1
fi

# BUILD AND RUN
verilator --binary --timing --assert -Wno-fatal -j "${THREADS:-4}" \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
  --top-module vanderhoof_txm_tb --Mdir "$build_dir/obj" -o vanderhoof_txm_tb \
  "${rtl_files[@]}" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
  tb/vanderhoof_txm_tb.sv tb/txm_level_bank_check.sv \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  > "$build_dir/build.log" 2>&1 || { tail -30 "$build_dir/build.log"; echo "FAIL the bench did not build"; exit 1; }

status=0
timeout 300 "$build_dir/obj/vanderhoof_txm_tb" "+test=$run" +period_ns=12.626 > "$build_dir/$run.log" 2>&1 || status=$?
grep -v '^- ' "$build_dir/$run.log" | tail -n 4 | sed 's/^/    /'
last_line=$(grep -v '^- ' "$build_dir/$run.log" | tail -n 1 || true)
if [ $status -ne 0 ] && [ "$last_line" != "BENCH PASS" ] \
    && grep -q 'level bank check: the active bank of carrier 2 was copied during its own filter pass' "$build_dir/$run.log"; then
  echo "bank check stopped $run at the bank copy in mid-pass (exit $status)"
else
  echo "FAIL the bank check did not stop $run at the bank copy in mid-pass (exit $status)"
  exit 1
fi
