#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build_root=${UNIT_BUILD_DIR:-build/unit}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
failures=0

# BUILD AND RUN ONE CHECK
run_check() {
  local name=$1
  local top=$2
  local plusargs=$3
  shift 3
  local build_dir=$build_root/$name
  mkdir -p "$build_dir"
  if ! verilator --binary --timing --assert -Wno-fatal -j 4 \
      --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
      --top-module "$top" --Mdir "$build_dir/obj" -o "$top" \
      rtl/txm_pkg.sv "$@" "tests/unit/$top.sv" \
      -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
      > "$build_dir/build.log" 2>&1; then
    tail -20 "$build_dir/build.log"
    echo "FAIL $top: build"
    failures=$((failures + 1))
    return
  fi
  local status=0
  timeout 300 "$build_dir/obj/$top" $plusargs > "$build_dir/run.log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "PASS" "$build_dir/run.log" && ! grep -q "FAIL" "$build_dir/run.log"; then
    echo "PASS $name"
  else
    grep -v '^- ' "$build_dir/run.log" | tail -n 6
    echo "FAIL $name"
    failures=$((failures + 1))
  fi
}

run_check txm_cdc_fifo_check txm_cdc_fifo_check "" rtl/txm_sync.sv rtl/txm_reset_sync.sv rtl/txm_flush_sync.sv \
  rtl/txm_cdc_fifo.sv

# The stand-in synchronizer skews the bits of each Gray pointer by up to one edge.
run_check txm_cdc_fifo_skew txm_cdc_fifo_check "+coder_resets" \
  tests/unit/txm_sync_random_delay.sv rtl/txm_reset_sync.sv rtl/txm_flush_sync.sv rtl/txm_cdc_fifo.sv
run_check txm_input_parser_check txm_input_parser_check "" rtl/txm_flush_sync.sv rtl/txm_clock_gate.sv \
  rtl/txm_input_parser.sv rtl/txm_config.sv

# FIFO, parser and configuration as wired in the top, with every synchronizer flop that takes
# an asynchronous input taking it at one of two edges.
run_check txm_stream_flush_check txm_stream_flush_check "" \
  tests/unit/txm_sync_random_edge.sv tests/unit/txm_reset_sync_random_edge.sv \
  tests/unit/txm_flush_sync_random_edge.sv rtl/txm_clock_gate.sv rtl/txm_cdc_fifo.sv \
  rtl/txm_input_parser.sv rtl/txm_config.sv

# Coefficient headers around load decisions, with the configuration and the scheduler.
run_check txm_coefficient_window_check txm_coefficient_window_check "" rtl/txm_clock_gate.sv rtl/txm_config.sv \
  rtl/txm_scheduler.sv

echo "front-end checks: $((5 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
