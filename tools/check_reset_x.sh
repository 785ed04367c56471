#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

source_root=$root
design=vanderhoof_txm
case_name=workload
netlist=
build_dir=$root/build/checks/reset_x
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

refuse() {
  echo "FAIL $1"
  failed=$((failed + 1))
  finish
}

# ARGUMENTS
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=${2:-}; shift 2 ;;
    --source-root) source_root=${2:-}; shift 2 ;;
    --design) design=${2:-}; shift 2 ;;
    --case) case_name=${2:-}; shift 2 ;;
    --build) build_dir=${2:-}; shift 2 ;;
    *) refuse "unknown argument $1: tools/check_reset_x.sh [--netlist FILE] [--design NAME] [--case NAME] [--source-root DIR] [--build DIR]" ;;
  esac
done

# INPUTS
# The words and strobes of the workload case bring the first bursts out by edge 10,000.
# The derivative's design file also gives the defines of its RTL and its bench.
stimulus=$root/tests/cases/$case_name.stim
edges=10000
design_file=design.json
if [ "$design" != vanderhoof_txm ]; then
  design_file=designs/$design.json
fi
[ -f "$source_root/$design_file" ] || refuse "no $design_file in $source_root"
file_list=$(cd "$source_root" && python3 -c 'import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(os.path.abspath(name))' "$design_file") || refuse "cannot read the file list of $source_root/$design_file"
mapfile -t rtl_files <<< "$file_list"
define_list=$(cd "$source_root" && python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
defines = dict(design.get("defines") or {})
defines.update(design["bench"].get("defines") or {})
print(" ".join("-D%s=%s" % item for item in defines.items()))' "$design_file") || refuse "cannot read the defines of $source_root/$design_file"
read -r -a defines <<< "$define_list"
for file in "${rtl_files[@]}" "$stimulus" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || refuse "$file not found"
done
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || refuse "netlist $netlist not found"
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
command -v poppy > /dev/null || refuse "poppy is not on PATH"
mkdir -p "$build_dir" || refuse "cannot make $build_dir"

# RUNS
# Four-state runs in which registers and memories start unknown. Flops of the kit's cell
# models get a unit delay on their outputs, so that a flop behind a clock gate still takes
# its neighbour's old value. Both resets last the minimum length at the bench's 50 MHz
# coder_clk, 60 ns, and 1 ns more, so that their release does not fall on the coder_clk
# edge at 60 ns.
reset_ns=61
run() {
  local name=$1
  shift
  local log=$build_dir/$name.log
  local start=$SECONDS
  local status=0
  (cd "$build_dir" && timeout 600 poppy sim --threads 3 --seed 1 \
    --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' "${defines[@]}" \
    --top reset_x_tb "$root/tests/reset/reset_x_tb.sv" "$@" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
    "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "+stimulus=$stimulus" "+edges=$edges" "+reset_ns=$reset_ns") > "$log" 2>&1 || status=$?
  echo "$name: exit $status, $((SECONDS - start)) s, log $log"
  grep -v -e ': warning: ' -e '^poppy: warning' "$log" | grep -m 1 'core edges'
  grep -E '^(PASS|FAIL) ' "$log" | sed "s/^\(PASS\|FAIL\) /\1 $name: /"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  local errors
  errors=$(grep -c -E '^(ERROR|FATAL)|: error' "$log")
  if [ "$errors" -gt 0 ]; then
    grep -A 1 -m 3 -E '^(ERROR|FATAL)|: error' "$log" | sed 's/^/    /'
    echo "FAIL $name: the run reported $errors errors"
    failed=$((failed + 1))
  fi
  if ! grep -q '^RESET X [0-9]* passed' "$log" || { [ $status -ne 0 ] && [ "$errors" -eq 0 ]; }; then
    grep -v ': warning: ' "$log" | tail -n 5 | sed 's/^/    /'
    echo "FAIL $name: simulation did not finish (exit $status)"
    failed=$((failed + 1))
  fi
}

run rtl "${rtl_files[@]}"
if [ -n "$netlist" ]; then
  run netlist "$netlist"
fi
finish
