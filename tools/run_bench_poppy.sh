#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build_dir=${BENCH_BUILD_DIR:-build/bench}
period_ns=12.626
seed=${BENCH_SEED:-1}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# SOURCES
rtl_files=(rtl/txm_pkg.sv)
for file in rtl/*.sv; do
  if [ "$file" != rtl/txm_pkg.sv ]; then
    rtl_files+=("$file")
  fi
done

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

# Four-state runs: registers, memories and the bench's variables start unknown, so
# an output that reset does not clear shows up as a mismatch.
mkdir -p "$build_dir"
failures=0
start=$SECONDS
for run in "${runs[@]}"; do
  log=$build_dir/poppy_$run.log
  run_start=$SECONDS
  status=0
  timeout 1800 poppy sim --threads 4 --seed "$seed" \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    --top vanderhoof_txm_tb "${rtl_files[@]}" -f tb/bench.f \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  last_line=$(grep -v -e '^poppy: ' -e ': warning: ' "$log" | tail -n 1 || true)
  if [ $status -eq 0 ] && [ "$last_line" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-14s %-4s %4d s  %s\n' "$run" "$verdict" $((SECONDS - run_start)) "$(grep -m 1 '^FIGURE' "$log" || true)"
  if [ $verdict = FAIL ]; then
    grep -v -e ': warning: ' "$log" | tail -n 4 | sed 's/^/    /'
  fi
done
echo "${#runs[@]} runs, $failures failed, $((SECONDS - start)) s"
[ $failures -eq 0 ]
