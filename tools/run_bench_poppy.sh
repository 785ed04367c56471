#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_TOP:-vanderhoof_txm}
design_json=design.json
if [ "$design" != vanderhoof_txm ]; then
  design_json=designs/$design.json
fi
build_dir=${BENCH_BUILD_DIR:-build/bench/$design}
period_ns=12.626
seed=${BENCH_SEED:-1}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# SOURCES AND DEFINES
design_field() {
  python3 - "$design_json" "$1" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print(" ".join(design["files"]))
else:
    defines = dict(design.get("defines") or {})
    defines.update(design["bench"].get("defines") or {})
    print(" ".join("-D%s=%s" % item for item in defines.items()))
PYTHON
}
read -r -a rtl_files <<< "$(design_field files)"
read -r -a defines <<< "$(design_field defines)"

# A netlist in BENCH_NETLIST stands in for the RTL, with the kit's cell models and the
# bench's SRAM models. Its scan inputs are held low by the bench. The clock-gate check is left
# out there, since it counts the RTL's gates and a routed netlist holds their copies.
bench_files=(-f tb/bench.f)
if [ -n "${BENCH_NETLIST:-}" ]; then
  [ -f "$BENCH_NETLIST" ] || { echo "no netlist $BENCH_NETLIST"; exit 1; }
  rtl_files=("$BENCH_NETLIST")
  bench_files=(tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
    tb/vanderhoof_txm_tb.sv)
fi

# The bank check binds into the level designs' filter and configuration, so it runs on their
# RTL alone. The released block's RTL has no level, and a netlist has no such modules.
check_files=()
if [ -z "${BENCH_NETLIST:-}" ]; then
  case $design in
    vanderhoof_txm_eco2 | vanderhoof_txm6) check_files=(tb/txm_level_bank_check.sv) ;;
  esac
fi

# RUNS
# The derivative's cases are named six_*. The level cases, level_*, are for the functional
# ECO, which also runs every eight-carrier case of the released block.
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=()
  for file in tests/cases/*.stim; do
    run=$(basename "$file" .stim)
    owners=(vanderhoof_txm vanderhoof_txm_eco2)
    if [[ $run == six_* ]]; then
      owners=(vanderhoof_txm6)
    elif [[ $run == level_* ]]; then
      owners=(vanderhoof_txm_eco2)
    fi
    if [ -e "$file" ] && [[ " ${owners[*]} " == *" $design "* ]]; then
      runs+=("$run")
    fi
  done
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no cases of $design in tests/cases"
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
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
    --top vanderhoof_txm_tb "${rtl_files[@]}" "${bench_files[@]}" "${check_files[@]}" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  last_line=$(grep -v -e '^poppy: ' -e ': warning: ' "$log" | tail -n 1 || true)
  checked=yes
  if [ ${#check_files[@]} -gt 0 ] && ! grep -q '^level bank check in ' "$log"; then
    checked=no
  fi
  if [ $status -eq 0 ] && [ "$last_line" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ $checked = yes ]; then
    verdict=pass
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-18s %-4s %4d s  %s\n' "$run" "$verdict" $((SECONDS - run_start)) "$(grep -m 1 '^FIGURE' "$log" || true)"
  if [ $verdict = FAIL ]; then
    grep -v -e ': warning: ' "$log" | tail -n 4 | sed 's/^/    /'
    if [ $checked = no ]; then
      echo "    the level bank check did not run"
    fi
  fi
done
echo "$design: ${#runs[@]} runs, $failures failed, $((SECONDS - start)) s"
[ $failures -eq 0 ]
