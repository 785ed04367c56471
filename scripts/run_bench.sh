#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build_dir=${BENCH_BUILD_DIR:-build/bench}
period_ns=12.626
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# SOURCES
# The package goes first; the kit's cell models are libraries, so only the cells in use are built.
rtl_files=(rtl/txm_pkg.sv)
for file in rtl/*.sv; do
  if [ "$file" != rtl/txm_pkg.sv ]; then
    rtl_files+=("$file")
  fi
done

# BUILD
mkdir -p "$build_dir"
verilator --binary --timing --assert -Wno-fatal -j 6 \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module vanderhoof_txm_tb --Mdir "$build_dir/obj" -o vanderhoof_txm_tb \
  "${rtl_files[@]}" -f tb/bench.f \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  > "$build_dir/build.log" 2>&1 || { tail -30 "$build_dir/build.log"; exit 1; }

# RUNS
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=()
  for file in tests/cases/*.stim; do
    if [ -e "$file" ]; then
      runs+=("$(basename "$file" .stim)")
    fi
  done
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no cases in tests/cases"
  exit 1
fi

failures=0
start=$SECONDS
for run in "${runs[@]}"; do
  log=$build_dir/$run.log
  run_start=$SECONDS
  status=0
  timeout 300 "$build_dir/obj/vanderhoof_txm_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  # The simulator's own report lines start with a dash and follow the bench's last line.
  last_line=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [ $status -eq 0 ] && [ "$last_line" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-14s %-4s %3d s  %s\n' "$run" "$verdict" $((SECONDS - run_start)) "$(grep -m 1 '^FIGURE' "$log" || true)"
  if [ $verdict = FAIL ]; then
    grep -v '^- ' "$log" | tail -n 4 | sed 's/^/    /'
  fi
done
echo "testbench runs took $((SECONDS - start)) s"
echo "bench: $((${#runs[@]} - failures)) passed, $failures failed"
[ $failures -eq 0 ]
