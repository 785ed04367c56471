#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?give a build folder}
rtl=${RTL_DIR:?give the patched RTL}
tests=${TEST_DIR:?give the patched unit checks}
mkdir -p "$build"

# A run that ends without its closing line counts as a failure.
status=0
poppy sim --timescale 1ns/1ps "$rtl/txm_level_reduce.sv" "$rtl/txm_level_add.sv" "$tests/level_scale_tb.sv" --top level_scale_tb \
    > "$build/sim.log" 2>&1 || status=$?
grep -v ': warning: ' "$build/sim.log" | tail -n 12
if [ "$status" -ne 0 ]; then
    echo "level scale check: simulator exit $status"
    exit 1
fi
if [ "$(grep -v -e '^poppy: ' -e ': warning: ' "$build/sim.log" | tail -n 1)" != "LEVEL SCALE PASS" ]; then
    echo "level scale check: no passing result line"
    exit 1
fi
