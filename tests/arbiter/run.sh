#!/usr/bin/env bash
# Bank arbiter unit test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ARBITER_BUILD_DIR:-$root/build/arbiter}
arbiter=${ARBITER_RTL:-$root/rtl/cor_bank_arbiter.sv}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${1:-1}
period=${ARBITER_PERIOD_NS:-6.25}

sources=(
    "$root/tests/arbiter/arbiter_tb.sv"
    "$arbiter"
    "$root/rtl/cor_sram_2p.sv"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

fail() {
    echo "arbiter: $1"
    echo "ARBITER FAIL"
    exit 1
}

# check the settings, the sources and the simulator
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "ARBITER_PERIOD_NS must be a period in ns, found: $period"
command -v verilator > /dev/null || fail "verilator is not on PATH"
for file in "${sources[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done

# build the bench with 3, 4 and 5 lanes
mkdir -p "$build"
echo "arbiter: building $arbiter in $build"
verilator --binary --timing --assert -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL --timescale 1ns/1ps \
    --top-module arbiter_tb --Mdir "$build/obj" -o Varbiter_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    fail "build failed, see $build/build.log"
}

# run it; the pass line must be there and no failure
echo "arbiter: running with seed $seed, clk_core at $period ns"
log=$build/run.log
status=0
timeout 120 "$build/obj/Varbiter_tb" +verilator+seed+"$seed" +period_ns="$period" 2>&1 | tee "$log" || status=$?
[[ $status -eq 0 ]] || fail "simulation exited with $status, see $log"
grep -q -E 'ARBITER FAIL|Assertion failed|%Error' "$log" && fail "failures in $log"
grep -qx 'ARBITER PASS' "$log" || fail "no pass line in $log"
grep -qx "arbiter: clk_core period $(printf '%.3f' "$period") ns" "$log" ||
    fail "the bench did not run clk_core at $period ns, see $log"
