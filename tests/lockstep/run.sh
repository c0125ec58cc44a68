#!/usr/bin/env bash
# Lockstep run of the RTL against release 2.1
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LOCKSTEP_BUILD:-$root/build/lockstep}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seeds=${LOCKSTEP_SEEDS:-"1 2 3"}
rtl_root=${LOCKSTEP_RTL_ROOT:-$root}
period=${LOCKSTEP_PERIOD_NS:-6.25}

fail() {
    echo "lockstep: $*"
    echo "LOCKSTEP FAIL"
    exit 1
}

# sources of both releases, the cell and SRAM models
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "LOCKSTEP_PERIOD_NS=$period is not a period in ns"
command -v verilator > /dev/null || fail "verilator is not on PATH"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$rtl_root/design.json")
[[ ${#rtl[@]} -gt 0 && -n ${rtl[0]} ]] || fail "no RTL files in $rtl_root/design.json"
sources=("$root/tb/traunsee_cor_tb_cells.sv"
         "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
         "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${rtl[@]}"; do
    sources+=("$rtl_root/$file")
done

# The reference keeps the file list of its release, which later RTL may change.
reference=("$root"/tests/fixtures/release_2_1/r21_*.sv)
[[ -f $root/tests/fixtures/release_2_1/r21_traunsee_cor.sv ]] || fail "missing the release 2.1 fixture, run tests/lockstep/fixture.sh"
sources+=("${reference[@]}")
sources+=("$root/tests/lockstep/lockstep_tb.sv")
for file in "${sources[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done

# Build once. The gated banks load word by word on clocks of their own, which the simulator
# reports as several clocked drivers of one variable and simulates correctly.
mkdir -p "$build"
echo "lockstep: building in $build"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-MULTIDRIVEN -Wno-lint -Wno-style \
    --top-module lockstep_tb --Mdir "$build/obj" -o lockstep "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    fail "build failed"
}

# one run a seed, each with its own closing line
echo "lockstep: clk_core period $period ns"
status=0
for seed in $seeds; do
    log=$build/seed$seed.log
    echo "lockstep: seed $seed"
    timeout 600 "$build/obj/lockstep" +seed="$seed" +period_ns="$period" > "$log" 2>&1 || true
    grep -E '^lockstep: (ERROR|[0-9]+ compares)' "$log" | head -n 12
    if ! grep -qx 'BENCH PASS' "$log"; then
        echo "lockstep: seed $seed FAILED, see $log"
        status=1
    fi
done
if [[ $status -ne 0 ]]; then
    echo "LOCKSTEP FAIL"
    exit 1
fi
echo "LOCKSTEP PASS"
