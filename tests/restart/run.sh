#!/usr/bin/env bash
# Clock restart simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RESTART_BUILD:-$root/build/restart}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seeds=(${RESTART_SEEDS:-1 2})
restarts=${RESTART_COUNT:-50}
build_jobs=${RESTART_BUILD_JOBS:-4}
period=${RESTART_PERIOD_NS:-6.25}

fail() {
    echo "restart: $*"
    echo "RESTART FAIL"
    exit 1
}

# check the settings, the simulator and the sources
[[ $build_jobs =~ ^[1-4]$ ]] || fail "RESTART_BUILD_JOBS must be 1 to 4, found: $build_jobs"
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "RESTART_PERIOD_NS must be a period in ns, found: $period"
version=$(verilator --version 2> /dev/null) || fail "verilator is not on PATH"
[[ $version =~ ^Verilator\ 5\. ]] || fail "Verilator 5 needed, found: $version"

sources=("$root"/rtl/*.sv
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$root/tests/restart/restart_tb.sv")
for source in "${sources[@]}"; do
    [[ -f $source ]] || fail "missing $source"
done

# Build the bench. Loops stay rolled, which takes the C++ build from minutes to seconds.
mkdir -p "$build"
echo "restart: building in $build/obj"
verilator --binary --timing --assert -j "$build_jobs" --unroll-count 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --timescale 1ns/1ps \
    --top-module restart_tb --Mdir "$build/obj" -o restart_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    fail "build failed, see $build/build.log"
}

# Run the seeds side by side. The error limit lets the run go on past a failed design
# assertion, so that the scoreboard still reports the rest.
pids=()
for seed in "${seeds[@]}"; do
    echo "restart: running seed $seed, $restarts restarts of each clock, clk_core at $period ns, log in $build/seed$seed.log"
    timeout 900 "$build/obj/restart_tb" +seed="$seed" +restarts="$restarts" +period_ns="$period" \
        +verilator+error+limit+100000 \
        > "$build/seed$seed.log" 2>&1 &
    pids+=($!)
done

status=0
for index in "${!seeds[@]}"; do
    seed=${seeds[$index]}
    log=$build/seed$seed.log
    wait "${pids[$index]}"
    code=$?
    echo "restart: seed $seed finished with exit code $code"
    sed -n '/^clock  /,$p' "$log"
    if [[ $code -ne 0 ]] || ! grep -qx "RESTART PASS" "$log"; then
        status=1
    fi
    if ! grep -q "^restart simulation, .*, clk_core period $(printf '%.3f' "$period") ns$" "$log"; then
        echo "restart: seed $seed did not report a clk_core period of $period ns"
        status=1
    fi
    if grep -q -E "Assertion failed|^%Error" "$log"; then
        echo "restart: seed $seed has design assertion failures:"
        grep -E "Assertion failed|^%Error" "$log" | head -n 10
        status=1
    fi
done

# keep every seed in one log
for seed in "${seeds[@]}"; do
    cat "$build/seed$seed.log"
done > "$build/restart.log"

if [[ $status -ne 0 ]]; then
    echo "RESTART FAIL"
    exit 1
fi
echo "RESTART PASS"
