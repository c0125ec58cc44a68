#!/usr/bin/env bash
# Planted fault for the lane testbench
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LANE_PLANT_BUILD:-${BUILD_DIR:-$root/build}/lane_plants}
period=${LANE_PERIOD_NS:-6.25}
fetch=rtl/cor_lane_fetch.sv
evidence="while its last request waits for a grant"

fail() {
    echo "plant: $*"
    echo "PLANT FAIL"
    exit 1
}

for source in "$root"/rtl/*.sv "$root/tb/traunsee_cor_tb_cells.sv" "$root/tests/lane/run.sh" \
    "$root/tests/lane/cor_lane_unit_tb.sv"; do
    [[ -f $source ]] || fail "missing $source"
done

# Copy the sources and take the fetch's wait for a grant out of its next request.
copy=$work/wanted
echo "plant: clk_core period $period ns, copy in $copy"
rm -rf "$copy"
mkdir -p "$copy/tb" "$copy/tests" || fail "cannot make $copy"
cp -r "$root/rtl" "$copy/rtl" && cp "$root/tb/traunsee_cor_tb_cells.sv" "$copy/tb/" &&
    cp -r "$root/tests/lane" "$copy/tests/lane" || fail "copy failed"
sed -i "s/ \&\& (!waiting || grant);\$/ \&\& 1'b1;/" "$copy/$fetch"
changed=$(diff "$root/$fetch" "$copy/$fetch" | grep -c '^>')
[[ $changed -eq 1 ]] || fail "the edit changed $changed lines of $fetch, expected 1"
echo "plant: wanted in $fetch, the request no longer waits for the last one's grant"
diff "$root/$fetch" "$copy/$fetch" | grep '^[<>]' | sed 's/^/plant:   /'

# run the bench on the real RTL, then on the copy
status=0
start=$SECONDS
echo "plant: control: running the lane testbench on $root/rtl"
BUILD_DIR=$work/control LANE_PERIOD_NS=$period bash "$root/tests/lane/run.sh" > "$work/control.log" 2>&1
code=$?
log=$work/control/lane_unit/run.log
if [[ $code -eq 0 ]] && grep -qx 'LANE UNIT PASS' "$log"; then
    echo "plant: control: LANE UNIT PASS after $((SECONDS - start)) s"
else
    tail -n 5 "$work/control.log" | sed 's/^/plant:   /'
    echo "plant: control: failed with exit code $code, see $work/control.log"
    status=1
fi

start=$SECONDS
echo "plant: wanted: running the lane testbench on $copy/rtl"
BUILD_DIR=$copy/build LANE_PERIOD_NS=$period bash "$copy/tests/lane/run.sh" > "$copy/run.log" 2>&1
code=$?
log=$copy/build/lane_unit/run.log

# Count the plant as caught only by the bench's own check, never by a design assertion alone.
if [[ $code -eq 0 ]]; then
    echo "plant: wanted: not caught, the bench passed after $((SECONDS - start)) s"
    status=1
elif [[ -f $log ]] && grep -q -- "$evidence" "$log"; then
    echo "plant: wanted: caught after $((SECONDS - start)) s with exit code $code"
    grep -m 1 -- "$evidence" "$log" | sed 's/^/plant:   /'
else
    tail -n 5 "$copy/run.log" | sed 's/^/plant:   /'
    echo "plant: wanted: failed without the request check, see $copy/run.log"
    status=1
fi

if [[ $status -ne 0 ]]; then
    echo "PLANT FAIL"
    exit 1
fi
echo "PLANT PASS"
