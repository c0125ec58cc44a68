#!/usr/bin/env bash
# Register and SRAM activity of the workload run
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/power
rtl_dir=$(cd "${1:-$root}" 2> /dev/null && pwd) || { echo "power: no RTL folder ${1:-}"; echo "POWER FAIL"; exit 1; }
build=${POWER_BUILD:-$root/build/power_activity}
build_jobs=${POWER_BUILD_JOBS:-4}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
    echo "power: $*"
    echo "POWER FAIL"
    exit 1
}

# check the settings, the simulator and the sources
[[ $build_jobs =~ ^[1-4]$ ]] || fail "POWER_BUILD_JOBS must be 1 to 4, found: $build_jobs"
version=$(verilator --version 2> /dev/null) || fail "verilator is not on PATH"
[[ $version =~ ^Verilator\ 5\. ]] || fail "Verilator 5 needed, found: $version"
[[ -f $rtl_dir/design.json ]] || fail "no design.json in $rtl_dir"

mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$rtl_dir/design.json")
model=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["model"])' "$rtl_dir/design.json")
sources=("$rtl_dir/$model")
for file in "${rtl_files[@]}"; do
    sources+=("$rtl_dir/$file")
done
sources+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$root/tb/traunsee_cor_tb_cells.sv" "$root/tb/traunsee_cor_tb.sv")
for source in "${sources[@]}"; do
    [[ -f $source ]] || fail "missing $source"
done
options=(--timing -Wno-fatal -Wno-lint -Wno-style -I"$root/tb" --top-module traunsee_cor_tb)

# Elaborate once for the register list, which the trace alone cannot tell from wires
mkdir -p "$build/tree"
echo "power: RTL from $rtl_dir, build in $build"
verilator --json-only "${options[@]}" --Mdir "$build/tree" "${sources[@]}" > "$build/tree.log" 2>&1 || {
    tail -n 20 "$build/tree.log"
    fail "elaboration failed, see $build/tree.log"
}

# Write the probe that traces the registers, gates and SRAM ports
python3 "$here/activity.py" probe --tree "$build/tree/Vtraunsee_cor_tb.tree.json" --rtl "$rtl_dir" \
    --out "$build/probe.sv" --map "$build/probe.json" || fail "probe not written"

# Build the bench with the probe bound into the block.
# Verilator 5.046 stops with an internal error (V3Localize) when --trace meets this bench, so the
# probe writes the trace itself.
start=$SECONDS
echo "power: building the bench with $build_jobs jobs"
verilator --binary -j "$build_jobs" "${options[@]}" --x-assign unique --x-initial unique \
    --Mdir "$build/obj" -o bench "${sources[@]:0:${#sources[@]}-1}" "$build/probe.sv" "${sources[-1]}" \
    > "$build/build.log" 2>&1 || {
    grep -m 20 "%Error" "$build/build.log"
    fail "build failed, see $build/build.log"
}
echo "power: built in $((SECONDS - start)) s"

# Run the workload
vcd=$build/workload.vcd
log=$build/workload.log
rm -f "$vcd"
start=$SECONDS
echo "power: running +test=workload, log in $log"
"$build/obj/bench" +test=workload +period_ns=7.5 +power_vcd="$vcd" > "$log" 2>&1
[[ "$(grep -v '^- ' "$log" | tail -n 1)" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log" ||
    fail "the workload run did not pass, see $log"
echo "power: ran in $((SECONDS - start)) s, trace of $(du -h "$vcd" | cut -f1)"

# Count the loads
python3 "$here/activity.py" count --map "$build/probe.json" --vcd "$vcd" --log "$log" \
    --json "$build/activity.json" > "$build/activity.rst" || fail "activity count failed"
cat "$build/activity.rst"
echo "POWER PASS"
