#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

netlist=${1:-}
build_dir=${2:-$root/build/checks/scan_shift}
top=${3:-vanderhoof_txm}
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

# INPUTS
[ -n "$netlist" ] || refuse "no netlist given: tools/check_scan_shift.sh NETLIST [BUILD_DIR [TOP]]"
[ -f "$netlist" ] || refuse "netlist $netlist not found"
grep -q "^module $top\b" "$netlist" || refuse "netlist $netlist has no module $top"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || refuse "cell models $file not found"
done
command -v poppy > /dev/null || refuse "poppy is not on PATH"
mkdir -p "$build_dir" || refuse "cannot make $build_dir"

# FLOP COUNTS
# Chain 0 must hold every coder_clk flop and chains 1 to 7 every core_clk flop, counted
# here from the netlist by the clock port behind each flop.
counts=$(python3 "$root/tests/scan/scan_netlist.py" count "$netlist" 2> "$build_dir/count.err") \
  || refuse "flop count: $(cat "$build_dir/count.err")"
coder_flops=$(awk '$1 == "coder_clk" {print $2}' <<< "$counts")
core_flops=$(awk '$1 == "core_clk" {print $2}' <<< "$counts")
if [ -z "$coder_flops" ] || [ -z "$core_flops" ] || [ "$(wc -l <<< "$counts")" -ne 2 ]; then
  refuse "flop count: expected coder_clk and core_clk only, got: $(tr '\n' ' ' <<< "$counts")"
fi
echo "netlist $netlist (top $top): $coder_flops coder_clk flops, $core_flops core_clk flops"

# SIMULATION
# Flops get a unit delay on their outputs, so that a flop whose clock comes through more
# gates than its neighbour's still takes the neighbour's old value. The memories see
# shifted bits on their pins, and the read-write collisions that their models report
# mean nothing in shift, so errors do not set the exit status and are sorted below.
log=$build_dir/scan_shift.log
start=$SECONDS
status=0
(cd "$build_dir" && timeout 600 poppy sim --threads 3 --seed 1 --error-exit 0 \
  --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' "-DSCAN_TOP=$top" \
  --top scan_shift_tb "$root/tests/scan/scan_shift_tb.sv" "$netlist" \
  "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
  "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  "+coder_flops=$coder_flops" "+core_flops=$core_flops") > "$log" 2>&1 || status=$?
echo "simulation: exit $status, $((SECONDS - start)) s, log $log"

# RESULTS
grep -E '^(PASS|FAIL) ' "$log"
passed=$(grep -c '^PASS ' "$log")
failed=$(grep -c '^FAIL ' "$log")
collisions=$(grep -c 'port 1 read and port 0 write' "$log")
errors=$(grep -i -E '^(error|fatal)|: error' "$log" | grep -v -c 'port 1 read and port 0 write')
echo "memory collisions in shift, not counted: $collisions"
if [ "$errors" -ne 0 ]; then
  grep -i -E '^(error|fatal)|: error' "$log" | grep -v 'port 1 read and port 0 write' | head -n 5 | sed 's/^/    /'
  refuse "simulation reported $errors other errors"
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT [0-9]* passed' "$log"; then
  grep -v ': warning: ' "$log" | tail -n 5 | sed 's/^/    /'
  refuse "simulation did not finish (exit $status)"
fi
finish
