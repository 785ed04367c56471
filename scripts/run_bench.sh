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
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# SOURCES AND DEFINES
# Both come from the design file, so the derivative's RTL is read with its own defines.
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

# The bank check binds into the level designs' filter and configuration, so it stays out of
# the released block's runs, whose RTL has no level. Every run of a level design must show it.
check_files=()
case $design in
  vanderhoof_txm_eco2 | vanderhoof_txm6) check_files=(tb/txm_level_bank_check.sv) ;;
esac

# BUILD
# The kit's cell models are libraries, so only the cells in use are built.
mkdir -p "$build_dir"
verilator --binary --timing --assert -Wno-fatal -j "${THREADS:-4}" \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
  --top-module vanderhoof_txm_tb --Mdir "$build_dir/obj" -o vanderhoof_txm_tb \
  "${rtl_files[@]}" -f tb/bench.f "${check_files[@]}" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  > "$build_dir/build.log" 2>&1 || { tail -30 "$build_dir/build.log"; exit 1; }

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

failures=0
start=$SECONDS
for run in "${runs[@]}"; do
  log=$build_dir/$run.log
  run_start=$SECONDS
  status=0
  timeout 300 "$build_dir/obj/vanderhoof_txm_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  # The simulator's own report lines start with a dash and follow the bench's last line.
  last_line=$(grep -v '^- ' "$log" | tail -n 1 || true)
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
  printf '%-18s %-4s %3d s  %s\n' "$run" "$verdict" $((SECONDS - run_start)) "$(grep -m 1 '^FIGURE' "$log" || true)"
  if [ $verdict = FAIL ]; then
    grep -v '^- ' "$log" | tail -n 4 | sed 's/^/    /'
    if [ $checked = no ]; then
      echo "    the level bank check did not run"
    fi
  fi
done
echo "$design testbench runs took $((SECONDS - start)) s"
echo "bench: $((${#runs[@]} - failures)) passed, $failures failed"
[ $failures -eq 0 ]
