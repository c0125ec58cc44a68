#!/usr/bin/env bash
# Planted enable faults for the lockstep run
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LOCKSTEP_PLANT_BUILD:-$root/build/lockstep_plants}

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

status=0
for name in word_pointer header_every_step reference_again capture_late model_word; do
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
    if LOCKSTEP_RTL_ROOT=$copy LOCKSTEP_BUILD=$copy/build LOCKSTEP_SEEDS=1 bash "$root/tests/lockstep/run.sh" > "$copy/run.log" 2>&1; then
        echo "plant: $name was not caught"
        status=1
    else
        grep -m 1 '^lockstep: ERROR' "$copy/run.log" | sed "s/^/plant: $name caught, /"
    fi
done
[[ $status -eq 0 ]] && echo "PLANTS CAUGHT" || echo "PLANTS FAIL"
exit $status
