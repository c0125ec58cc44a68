#!/usr/bin/env bash
# Lane unit test in Verilator
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build}/lane_unit
log=$build/run.log

sources=(
    "$repo/rtl/cor_sync.sv"
    "$repo/rtl/cor_clock_gate.sv"
    "$repo/tb/traunsee_cor_tb_cells.sv"
    "$repo/rtl/cor_lane_fetch.sv"
    "$repo/rtl/cor_lane_correlator.sv"
    "$repo/rtl/cor_lane.sv"
    "$repo/tests/lane/cor_lane_unit_tb.sv"
)

for source in "${sources[@]}"; do
    if [[ ! -f $source ]]; then
        echo "LANE UNIT FAIL: missing $source"
        exit 1
    fi
done

mkdir -p "$build"

echo "building the lane testbench in $build"
# Each word of a fetch buffer loads on a gated clock of its own, which the simulator reports
# as several clocked drivers of one variable. It simulates them correctly.
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-MULTIDRIVEN \
    --top-module cor_lane_unit_tb --Mdir "$build/obj" -o lane_unit \
    "${sources[@]}" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    echo "LANE UNIT FAIL: build"
    exit 1
}

echo "running the lane testbench"
status=0
timeout 300 "$build/obj/lane_unit" 2>&1 | tee "$log" || status=$?

if [[ $status -ne 0 ]] || ! grep -q '^LANE UNIT PASS$' "$log"; then
    echo "LANE UNIT FAIL: see $log"
    exit 1
fi
