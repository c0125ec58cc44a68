#!/usr/bin/env bash
# Infrastructure unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${INFRA_BUILD_DIR:-$root/build/infra}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${1:-1}
period=${INFRA_PERIOD_NS:-6.25}

if [[ ! $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "infra: INFRA_PERIOD_NS must be a period in ns, found: $period"
    echo "INFRA UNIT FAIL"
    exit 1
fi

sources=(
    "$root/tests/infra/infra_tb.sv"
    "$root/rtl/cor_sync.sv"
    "$root/rtl/cor_reset_sync.sv"
    "$root/rtl/cor_clock_gate.sv"
    "$root/rtl/cor_sram_2p.sv"
    "$root/rtl/cor_clock_reset.sv"
    "$root/rtl/cor_bank_arbiter.sv"
    "$root/rtl/cor_read_xbar.sv"
    "$root/rtl/cor_ahb_slave.sv"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# check the kit models are there
for file in "${sources[@]}"; do
    if [[ ! -f $file ]]; then
        echo "infra: missing $file"
        echo "INFRA UNIT FAIL"
        exit 1
    fi
done

status=0
for lanes in 4 5; do
    obj=$build/lanes$lanes
    mkdir -p "$obj"

    # build the bench for this lane count
    echo "infra: building with $lanes lanes in $obj"
    verilator --binary --timing --assert -j 4 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET \
        +define+FUNCTIONAL --timescale 1ns/1ps \
        --top-module infra_tb -GLANES=$lanes \
        --Mdir "$obj" -o Vinfra_tb \
        "${sources[@]}" > "$obj/build.log" 2>&1 || {
        tail -n 30 "$obj/build.log"
        echo "INFRA UNIT FAIL"
        exit 1
    }

    # run it; the last line must be the pass line
    echo "infra: running with $lanes lanes, seed $seed, clk_core at $period ns"
    log=$obj/run.log
    if ! timeout 300 "$obj/Vinfra_tb" +seed=$seed +period_ns="$period" 2>&1 | tee "$log"; then
        status=1
    fi
    if ! grep -qx "infra: clk_core period $(printf '%.3f' "$period") ns" "$log"; then
        echo "infra: the bench did not run clk_core at $period ns"
        status=1
    fi
    if [[ $(tail -n 1 "$log") != "INFRA UNIT PASS" ]] && ! grep -q "^INFRA UNIT PASS$" "$log"; then
        status=1
    fi
    if grep -q -E "INFRA UNIT FAIL|Assertion failed|%Error" "$log"; then
        status=1
    fi
done

if [[ $status -ne 0 ]]; then
    echo "INFRA UNIT FAIL"
    exit 1
fi
echo "INFRA UNIT PASS"
