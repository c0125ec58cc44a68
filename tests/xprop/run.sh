#!/usr/bin/env bash
# Reset X-propagation simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XPROP_BUILD:-$root/build/xprop}
design=${XPROP_DESIGN:-$root/design.json}
netlist=${XPROP_NETLIST:-$root/build/flow/results/ihp-sg13g2/traunsee_cor/base/6_final.v}
simulate=${SIMULATE:-$root/tools/simulate.sh}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
views=${XPROP_VIEWS:-rtl netlist}
period=${XPROP_PERIOD_NS:-6.25}

fail() {
    echo "xprop: $*"
    echo "XPROP FAIL"
    exit 1
}

# check the inputs
[[ -x $simulate ]] || fail "no simulation hook $simulate"
command -v python3 > /dev/null || fail "python3 is not on PATH"
[[ -f $design ]] || fail "no design description $design"
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "XPROP_PERIOD_NS must be a period in ns, found: $period"
[[ -n ${views// /} ]] || fail "no view in XPROP_VIEWS"
inputs=()
if [[ " $views " == *" netlist "* ]]; then
    [[ -f $netlist ]] || fail "no netlist $netlist (run 'make final' first)"
    inputs+=("$netlist")
fi
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
bench=$root/tests/xprop/xprop_tb.sv
mapfile -t rtl < <(python3 -c 'import json, os, sys; d = sys.argv[1]; [print(os.path.join(os.path.dirname(d), f)) for f in json.load(open(d))["files"]]' "$design")
[[ ${#rtl[@]} -gt 0 ]] || fail "no sources in $design"
for source in "${models[@]}" "${rtl[@]}" "${inputs[@]}" "$bench"; do
    [[ -f $source ]] || fail "missing $source"
done
mkdir -p "$build"

# Run the RTL and the final netlist with the same testbench.
status=0
for view in $views; do
    case $view in
        rtl) printf '%s\n' "${models[@]}" "${rtl[@]}" "$bench" > "$build/$view.f" ;;
        netlist) printf '%s\n' "${models[@]}" "$netlist" "$bench" > "$build/$view.f" ;;
        *) fail "unknown view $view" ;;
    esac
    echo "xprop: simulating the $view with clk_core at $period ns, log in $build/$view.log"
    start=$(date +%s)
    timeout 600 "$simulate" xprop_tb "$build/$view.f" "+period_ns=$period" > "$build/$view.log" 2>&1
    code=$?
    grep '^xprop: ' "$build/$view.log" | sed "s/^xprop: /xprop: $view: /"
    echo "xprop: $view took $(( $(date +%s) - start )) s, exit code $code"
    if [[ $code -ne 0 ]]; then
        grep -v '^xprop: ' "$build/$view.log" | tail -n 20
        echo "xprop: $view FAILED, the simulation ended with exit code $code"
        status=1
    elif ! grep -qx 'XPROP PASS' "$build/$view.log"; then
        echo "xprop: $view FAILED"
        status=1
    elif ! grep -qx "xprop: clk_core period $(printf '%.3f' "$period") ns" "$build/$view.log"; then
        echo "xprop: $view FAILED, the testbench did not run clk_core at $period ns"
        status=1
    else
        echo "xprop: $view passed"
    fi
done

if [[ $status -ne 0 ]]; then
    echo "XPROP FAIL"
    exit 1
fi
echo "XPROP PASS"
