#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCAN_BUILD:-$root/build/scan}
netlist=${SCAN_NETLIST:-$root/build/flow/results/ihp-sg13g2/traunsee_cor/base/6_final.v}
simulate=${SIMULATE:-$root/tools/simulate.sh}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
    echo "scan: $*"
    echo "SCAN FAIL"
    exit 1
}

# check the inputs
[[ -f $netlist ]] || fail "no netlist $netlist (run 'make final' first)"
[[ -x $simulate ]] || fail "no simulation hook $simulate"
command -v python3 > /dev/null || fail "python3 is not on PATH"
sources=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$netlist"
    "$root/tests/scan/scan_shift_tb.sv")
for source in "${sources[@]}"; do
    [[ -f $source ]] || fail "missing $source"
done
mkdir -p "$build"

# Trace every chain in the netlist for its length and polarity.
echo "scan: tracing the chains of $netlist"
python3 "$root/tests/scan/chains.py" "$netlist" > "$build/chains.txt" || fail "chain trace failed"
plusargs=()
while read -r label chain length inverted; do
    echo "scan: chain $chain, $length flops$([[ $inverted == 1 ]] && echo ", inverted")"
    plusargs+=("+length$chain=$length")
    [[ $inverted == 1 ]] && plusargs+=("+invert$chain")
done < "$build/chains.txt"
[[ ${#plusargs[@]} -ge 8 ]] || fail "fewer than eight chains traced"

# shift every chain at once
printf '%s\n' "${sources[@]}" > "$build/files.f"
echo "scan: simulating, log in $build/scan.log"
start=$(date +%s)
timeout 180 "$simulate" scan_shift_tb "$build/files.f" "${plusargs[@]}" > "$build/scan.log" 2>&1
code=$?
grep '^scan: ' "$build/scan.log"
echo "scan: simulation took $(( $(date +%s) - start )) s, exit code $code"
if [[ $code -ne 0 ]]; then
    grep -v '^scan: ' "$build/scan.log" | tail -n 20
    fail "the simulation ended with exit code $code"
fi
grep -qx 'SCAN PASS' "$build/scan.log" || fail "the testbench did not pass"
echo "SCAN PASS"
