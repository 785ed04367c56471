#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/unit/limiter}

# another copy of the RTL or another vector set
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}
mkdir -p "$build"

python3 "$root/tests/unit/limiter_vectors.py" "$build/limiter.hex" --seed "$seed"

cat > "$build/files.f" <<LIST
$rtl/txm_pkg.sv
$rtl/txm_rsqrt_rom.sv
$rtl/txm_clipper.sv
$rtl/txm_tone_constrainer.sv
$rtl/txm_limiter_lane.sv
$rtl/txm_limiter.sv
$root/tests/unit/limiter_tb.sv
LIST

# A run that ends without its closing line counts as a failure.
status=0
poppy sim --timescale 1ns/1ps -f "$build/files.f" --top limiter_tb --seed "$seed" \
    "+vectors=$build/limiter.hex" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
if [ "$status" -ne 0 ]; then
    echo "limiter unit check: simulator exit $status"
    exit 1
fi
if ! grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$build/sim.log"; then
    echo "limiter unit check: no passing result line"
    exit 1
fi
