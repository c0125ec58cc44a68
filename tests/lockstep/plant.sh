#!/usr/bin/env bash
# Planted faults for the lockstep run
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LOCKSTEP_PLANT_BUILD:-$root/build/lockstep_plants}
period=${LOCKSTEP_PERIOD_NS:-6.25}

# each plant: file, sed edit
declare -A file edit
file[word_pointer]=cor_lane_fetch.sv
edit[word_pointer]="s/(write_pointer == 2'(word))/(write_pointer == 2'(word + 1))/"
file[header_every_step]=cor_lane.sv
edit[header_every_step]="s/assign header_load = (clock_en \&\& step_go \&\& step_count == '0) || !rst_n;/assign header_load = (clock_en \&\& step_go) || !rst_n;/"
file[reference_again]=cor_timebase.sv
edit[reference_again]="s/assign stamp_load\[3\] = ref_set || !rst_n;/assign stamp_load[3] = stamps_back || !rst_n;/"
file[capture_late]=cor_dump.sv
edit[capture_late]="s/.enable    (request || !rst_n),/.enable    (capture || !rst_n),/"
file[model_word]=cor_ahb_slave.sv
edit[model_word]="s/.enable    (write_lane_reg\[lane\]\[offset\] || !rst_n),/.enable    (write_lane_reg[lane][3 - offset] || !rst_n),/"

# The acknowledge rises one core cycle late through a register on the quiet input, and falls
# as before.
file[stop_ack_late]=cor_clock_reset.sv
edit[stop_ack_late]="s/^    logic       core_ready_sync;$/&\n    logic       quiet_late;/
s/core_stop_ack <= core_stop \& (core_stop_ack | core_quiet);/core_stop_ack <= core_stop \& (core_stop_ack | quiet_late);\n            quiet_late <= core_quiet;/"

echo "plant: clk_core period $period ns, builds in $work"
status=0
for name in word_pointer header_every_step reference_again capture_late model_word stop_ack_late; do
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/design.json" "$root/rtl" "$copy/"
    sed -i -e "${edit[$name]}" "$copy/rtl/${file[$name]}"
    if cmp -s "$root/rtl/${file[$name]}" "$copy/rtl/${file[$name]}"; then
        echo "plant: $name changed nothing in ${file[$name]}"
        status=1
        continue
    fi
    echo "plant: $name in ${file[$name]}"
    diff "$root/rtl/${file[$name]}" "$copy/rtl/${file[$name]}" | grep '^[<>]' | sed "s/^/plant:   /"

    # Count a plant as caught only by a mismatch at the ports, never by a failed build.
    if LOCKSTEP_RTL_ROOT=$copy LOCKSTEP_BUILD=$copy/build LOCKSTEP_SEEDS=1 LOCKSTEP_PERIOD_NS=$period \
        bash "$root/tests/lockstep/run.sh" > "$copy/run.log" 2>&1; then
        echo "plant: $name was not caught"
        status=1
    elif ! grep -q '^lockstep: ERROR at' "$copy/run.log"; then
        tail -n 5 "$copy/run.log" | sed "s/^/plant:   /"
        echo "plant: $name failed without a mismatch, see $copy/run.log"
        status=1
    else
        grep -m 1 '^lockstep: ERROR at' "$copy/run.log" | sed "s/^/plant: $name caught, /"
    fi
done
[[ $status -eq 0 ]] && echo "PLANTS CAUGHT" || echo "PLANTS FAIL"
exit $status
