#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build_dir=${UNIT_BUILD_DIR:-build/unit/butterfly_latency}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Unrolled, the reference transforms take the compiler two minutes.
mkdir -p "$build_dir"
verilator --binary --timing -Wno-fatal -j 4 --unroll-count 4 --assert \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module butterfly_latency_tb --Mdir "$build_dir/obj" -o butterfly_latency_tb \
  rtl/txm_pkg.sv rtl/txm_twiddle_rom.sv rtl/txm_butterfly.sv rtl/txm_transform.sv rtl/txm_sram_256x32.sv \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tests/unit/butterfly_latency_tb.sv \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  > "$build_dir/build.log" 2>&1 || { tail -30 "$build_dir/build.log"; exit 1; }

log=$build_dir/run.log
status=0
timeout 120 "$build_dir/obj/butterfly_latency_tb" > "$log" 2>&1 || status=$?
grep -v '^- ' "$log" | tail -n 14
[ $status -eq 0 ] && grep -q '^BUTTERFLY PASS$' "$log"
