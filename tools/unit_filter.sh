#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/unit/filter}

# another copy of the RTL and of the unit checks, such as the level patch's
rtl=${RTL_DIR:-$root/rtl}
tests=${TEST_DIR:-$root/tests/unit}
seed=${SEED:-1}
macros=${FILTER_MACROS:-4}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

cat > "$build/files.f" <<LIST
$rtl/txm_pkg.sv
$rtl/txm_clock_gate.sv
$rtl/txm_sram_512x32.sv
$rtl/txm_sram_256x32.sv
$rtl/txm_sample_output.sv
$(ls "$rtl"/txm_level_*.sv 2> /dev/null)
$rtl/txm_polyphase_filter.sv
$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
$tests/filter_tb.sv
LIST

# A run that ends without its closing line counts as a failure.
status=0
poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -f "$build/files.f" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    --top filter_tb -G FILTER_MACROS="$macros" --seed "$seed" > "$build/sim.log" 2>&1 || status=$?
grep -v ': warning: ' "$build/sim.log" | tail -n 20
if [ "$status" -ne 0 ]; then
    echo "filter unit check: simulator exit $status"
    exit 1
fi
if [ "$(grep -v -e '^poppy: ' -e ': warning: ' "$build/sim.log" | tail -n 1)" != "FILTER PASS" ]; then
    echo "filter unit check: no passing result line"
    exit 1
fi
