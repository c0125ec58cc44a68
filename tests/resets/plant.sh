#!/usr/bin/env bash
# Planted faults for the reset net proofs and testbench
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
plants=${RESETS_PLANT_BUILD:-$root/build/resets_plants}
seed=${1:-1}

fail() {
    echo "plant: $*"
    echo "PLANT FAIL"
    exit 1
}

for source in "$root"/rtl/*.sv "$root/tests/resets/run.sh"; do
    [[ -f $source ]] || fail "missing $source"
done

# Each fault is one changed line in one unit, or a testbench setting on the real
# units. The evidence lists lines that the failed run must print.
faults=(handshake_alone ready_unsynchronized handshake_clocked sync_first_stage region_swap
    region_clocked sync_test_inverted region_test_xor ready_test_blocked soft_bit_dead
    soft_reset_short response_cleared ready_low_in_reset)
declare -A file edit setting evidence

file[handshake_alone]=cor_ahb_slave.sv
edit[handshake_alone]='s/assign handshake_rst_n = rst_n & core_ready_h;/assign handshake_rst_n = rst_n;/'
evidence[handshake_alone]="handshake_and|stayed released while its sources went|released while the core is in reset"

file[ready_unsynchronized]=cor_clock_reset.sv
edit[ready_unsynchronized]='s/(core_ready_sync & ~soft_reset_core) | test_mode;/(core_ready \& ~soft_reset_core) | test_mode;/'
evidence[ready_unsynchronized]="handshake_and|changed away from an hclk edge"

file[handshake_clocked]=cor_ahb_slave.sv
edit[handshake_clocked]='s/assign handshake_rst_n = rst_n & core_ready_h;/assign handshake_rst_n = rst_n \& core_ready_h \& (hclk | !irq_status[0]);/'
evidence[handshake_clocked]="handshake_and|handshake reset low for"

file[sync_first_stage]=cor_reset_sync.sv
edit[sync_first_stage]='s/assign rst_n = stage2 | test_mode;/assign rst_n = stage1 | test_mode;/'
evidence[sync_first_stage]="hclk_single|core_sync_single|capture_single|keep_single"

file[region_swap]=cor_clock_reset.sv
edit[region_swap]='s/assign rst_core_east_n = region_ready\[1\] | test_mode;/assign rst_core_east_n = region_ready[2] | test_mode;/'
evidence[region_swap]="regions_single"

file[region_clocked]=cor_clock_reset.sv
edit[region_clocked]='s/assign rst_core_north_n = region_ready\[2\] | test_mode;/assign rst_core_north_n = region_ready[2] | test_mode | clk_core;/'
evidence[region_clocked]="regions_single|rst_core_north_n asserted for"

file[sync_test_inverted]=cor_reset_sync.sv
edit[sync_test_inverted]='s/assign flop_rst_n = arst_n | test_mode;/assign flop_rst_n = arst_n | !test_mode;/'
evidence[sync_test_inverted]="core_flop_reset|hclk_flop_reset|capture_flop_reset|keep_flop_reset|flop_resets_test_mode|changes on leaving test mode"

file[region_test_xor]=cor_clock_reset.sv
edit[region_test_xor]='s/assign rst_core_elbow_n = region_ready\[0\] | test_mode;/assign rst_core_elbow_n = region_ready[0] ^ test_mode;/'
evidence[region_test_xor]="resets_test_mode|reset nets in test mode"

file[ready_test_blocked]=cor_clock_reset.sv
edit[ready_test_blocked]='s/(core_ready_sync & ~soft_reset_core) | test_mode;/core_ready_sync \& ~soft_reset_core \& ~test_mode;/'
evidence[ready_test_blocked]="handshake_test_mode|reset nets in test mode"

file[soft_bit_dead]=cor_ahb_slave.sv
edit[soft_bit_dead]='s/soft_reset_next = hwdata\[10:8\];/soft_reset_next = {hwdata[10:9], 1'"'"'b0};/'
evidence[soft_bit_dead]="Unreached cover statement|never rose together|never fell together"

file[response_cleared]=cor_ahb_slave.sv
edit[response_cleared]='s/error_second <= error_first || data_error;/error_second <= (error_first || data_error) \&\& rst_n;/'
evidence[response_cleared]="range ERROR cut by por_n, second cycle"

file[ready_low_in_reset]=cor_ahb_slave.sv
edit[ready_low_in_reset]='s/assign hreadyout = !(error_first || data_error);/assign hreadyout = !(error_first || data_error) \&\& rst_n;/'
evidence[ready_low_in_reset]="idle bus at power-up: hreadyout"

setting[soft_reset_short]=+spec_hold=1
evidence[soft_reset_short]="fell on one edge|released while the core is in reset"

mkdir -p "$plants"
plants=$(cd "$plants" && pwd)
status=0
rows=()

for name in "${faults[@]}"; do
    folder=$plants/$name
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    cp "$root"/rtl/*.sv "$folder/rtl/"
    arguments=()

    # plant the fault and insist on one changed line
    if [[ -n ${file[$name]:-} ]]; then
        sed -i -e "${edit[$name]}" "$folder/rtl/${file[$name]}"
        changed=$(diff "$root/rtl/${file[$name]}" "$folder/rtl/${file[$name]}" | grep -c '^>')
        if [[ $changed -ne 1 ]]; then
            echo "plant: $name did not apply to ${file[$name]}"
            rows+=("$(printf '%-22s %-8s %s' "$name" ERROR "edit did not apply")")
            status=1
            continue
        fi
        echo "plant: $name in ${file[$name]}: $(diff "$root/rtl/${file[$name]}" "$folder/rtl/${file[$name]}" | grep '^>' | sed 's/^> *//')"
    else
        arguments=("${setting[$name]}")
        echo "plant: $name with ${setting[$name]}"
    fi

    # run the proofs and the bench on the copy, which must fail
    log=$folder/run.log
    RESETS_RTL=$folder/rtl RESETS_BUILD_DIR=$folder/build bash "$root/tests/resets/run.sh" "$seed" \
        "${arguments[@]}" > "$log" 2>&1
    result=$?
    missing=()
    IFS='|' read -r -a items <<< "${evidence[$name]}"
    for item in "${items[@]}"; do
        if ! grep -rqF -- "$item" "$log" "$folder/build"/*.log; then
            missing+=("$item")
        fi
    done
    if [[ $result -ne 0 ]] && grep -qx 'RESETS FAIL' "$log" && [[ ${#missing[@]} -eq 0 ]]; then
        verdict=CAUGHT
    else
        verdict=MISSED
        status=1
    fi
    echo "plant: $name $verdict${missing[*]:+, without: ${missing[*]}}"
    rows+=("$(printf '%-22s %-8s %s' "$name" "$verdict" "${evidence[$name]//|/, }")")
done

echo "plant: summary"
printf 'plant: %s\n' "${rows[@]}"
if [[ $status -ne 0 ]]; then
    echo "PLANT FAIL"
    exit 1
fi
echo "PLANT PASS"
