#!/usr/bin/env bash
# Reset net proofs and unit testbench
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/resets
build=${RESETS_BUILD_DIR:-$root/build/resets}
rtl=${RESETS_RTL:-$root/rtl}
simulate=${SIMULATE:-$root/tools/simulate.sh}
seed=${1:-1}
shift $(( $# > 0 ? 1 : 0 ))
plusargs=("$@")

fail() {
    echo "resets: $*"
    echo "RESETS FAIL"
    exit 1
}

# check the tools and sources
command -v sby > /dev/null || fail "sby is not on PATH"
command -v yosys > /dev/null || fail "yosys is not on PATH"
[[ -x $simulate ]] || fail "no simulation hook $simulate"
units=(cor_sync.sv cor_reset_sync.sv cor_clock_gate.sv cor_clock_reset.sv cor_ahb_slave.sv)
for unit in "${units[@]}"; do
    [[ -f $rtl/$unit ]] || fail "missing $rtl/$unit"
done
cells=$root/tb/traunsee_cor_tb_cells.sv
[[ -f $cells ]] || fail "missing $cells"
for file in resets_formal.sv resets_check.v resets_cover.v resets_tb.sv; do
    [[ -f $here/$file ]] || fail "missing $here/$file"
done
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)
rtl=$(cd "$rtl" && pwd)
status=0

# Write a job for SymbiYosys. Its slang frontend reads the units without their own
# concurrent assertions, which it does not support, and the checks stand in plain
# Verilog around the structure module.
write_job() {
    local mode=$1 depth=$2 top=$3 checker=$4 keep=${5:-}
    {
        printf '[options]\nmode %s\ndepth %s\nmulticlock on\n\n' "$mode" "$depth"
        printf '[engines]\nsmtbmc %s yices\n\n' "$keep"
        printf '[script]\n'
        printf 'read_slang --ignore-assertions %s %s resets_formal.sv --top resets_formal -G LANES=3\n' \
            "$(basename "$cells")" "${units[*]}"
        printf 'read_verilog -formal %s\n' "$checker"
        printf 'hierarchy -top %s\nprep -flatten -top %s\nsetundef -undriven -anyseq\n\n' "$top" "$top"
        printf '[files]\n'
        printf '%s\n' "$cells"
        for unit in "${units[@]}"; do
            printf '%s\n' "$rtl/$unit"
        done
        printf '%s\n%s\n' "$here/resets_formal.sv" "$here/$checker"
    }
}

run_job() {
    local name=$1
    (cd "$build" && timeout 1200 sby -f "$name.sby" > "$name.log" 2>&1)
    local code=$?
    grep -E 'Assert failed|failed assertion|Reached cover|Unreached cover|unreached cover|DONE' \
        "$build/$name.log" | sed 's/^SBY [0-9:]* /resets: /'
    return $code
}

# reset nets as their sources, for every register state
echo "resets: proving the reset net structure"
write_job prove 2 resets_check resets_check.v --keep-going > "$build/structure.sby"
if run_job structure; then
    echo "resets: structure proved"
else
    echo "resets: structure FAILED, see $build/structure.log"
    status=1
fi

# handshake sources turning against each other, from power-on reset
echo "resets: searching the handshake reset cases from power-on"
write_job cover 40 resets_cover resets_cover.v > "$build/cases.sby"
if run_job cases; then
    echo "resets: both cases reached"
else
    echo "resets: cases FAILED, see $build/cases.log"
    status=1
fi

# random run of the clock and reset unit with the AHB slave
echo "resets: simulating with seed $seed ${plusargs[*]:-}"
printf '%s\n' "$cells" "${units[@]/#/$rtl/}" "$here/resets_tb.sv" > "$build/sim.f"
SIM_SEED=$seed timeout 1200 "$simulate" resets_tb "$build/sim.f" "${plusargs[@]}" > "$build/sim.log" 2>&1
code=$?
grep '^resets: ' "$build/sim.log"
if [[ $code -ne 0 ]] || ! grep -qx 'RESETS PASS' "$build/sim.log"; then
    grep -v '^resets: ' "$build/sim.log" | tail -n 20
    echo "resets: simulation FAILED with exit code $code, see $build/sim.log"
    status=1
else
    echo "resets: simulation passed"
fi

if [[ $status -ne 0 ]]; then
    echo "RESETS FAIL"
    exit 1
fi
echo "RESETS PASS"
