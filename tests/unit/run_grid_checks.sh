#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=${BUILD_DIR:-$root/build/unit}

run_check() {
    local bench=$1
    local unit=$2
    local pass_line=$3
    local carriers=${4:-}
    local build=$build_root/$bench${carriers:+_$carriers}
    local parameters=()
    if [ -n "$carriers" ]; then
        parameters=(-GNUM_CARRIERS="$carriers")
    fi

    mkdir -p "$build"
    verilator --binary --timing --assert --timescale 1ns/1ps -j 8 \
        --top-module "$bench" -Mdir "$build" "${parameters[@]}" \
        "$root/rtl/txm_pkg.sv" "$root/rtl/$unit.sv" "$root/tests/unit/$bench.sv" \
        > "$build/build.log" 2>&1 || { cat "$build/build.log"; return 1; }
    "$build/V$bench" | tee "$build/run.log"
    grep -qx "$pass_line" "$build/run.log"
}

run_check mapper_tb txm_mapper "MAPPER CHECK PASS"
run_check slot_grid_tb txm_slot_grid "SLOT GRID CHECK PASS"
run_check slot_grid_tb txm_slot_grid "SLOT GRID CHECK PASS" 6
