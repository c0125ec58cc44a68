#!/usr/bin/env bash
# Lane unit test in Verilator
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build}/lane_unit
log=$build/run.log
period=${LANE_PERIOD_NS:-6.25}

if [[ ! $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "LANE UNIT FAIL: LANE_PERIOD_NS must be a period in ns, found: $period"
    exit 1
fi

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
# as several clocked drivers of one variable. It simulates them correctly. The clock's
# delays come from +period_ns at run time and are never zero, which the simulator is told.
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-MULTIDRIVEN --no-sched-zero-delay \
    --top-module cor_lane_unit_tb --Mdir "$build/obj" -o lane_unit \
    "${sources[@]}" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    echo "LANE UNIT FAIL: build"
    exit 1
}

# The error limit lets the run go on past a failed design assertion, so that the bench's own
# checks still report, and any error line fails the run.
echo "running the lane testbench with clk_core at $period ns"
status=0
timeout 300 "$build/obj/lane_unit" +period_ns="$period" +verilator+error+limit+20 2>&1 | tee "$log" || status=$?

if grep -q -E 'Assertion failed|^%Error' "$log"; then
    echo "LANE UNIT FAIL: errors in $log"
    exit 1
fi
if [[ $status -ne 0 ]] || ! grep -q '^LANE UNIT PASS$' "$log"; then
    echo "LANE UNIT FAIL: see $log"
    exit 1
fi
if ! grep -qx "clk_core period $(printf '%.3f' "$period") ns" "$log"; then
    echo "LANE UNIT FAIL: the testbench did not run clk_core at $period ns"
    exit 1
fi
