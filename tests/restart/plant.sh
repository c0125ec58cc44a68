#!/usr/bin/env bash
# Planted faults for the restart simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
plants=${RESTART_PLANT_BUILD:-$root/build/restart_plants}
export RESTART_SEEDS=${RESTART_SEEDS:-1}
export RESTART_COUNT=${RESTART_COUNT:-10}
seed=${RESTART_SEEDS%% *}
resume_limit=64

fail() {
    echo "plant: $*"
    echo "PLANT FAIL"
    exit 1
}

[[ $RESTART_SEEDS == "$seed" ]] || fail "give one seed in RESTART_SEEDS, found: $RESTART_SEEDS"
for source in "$root"/rtl/*.sv "$root/tests/restart/run.sh" "$root/tests/restart/restart_tb.sv"; do
    [[ -f $source ]] || fail "missing $source"
done

# Describe the faults. Both antennas use the capture unit, so a fault planted there must
# count on both sample rows.
faults=(control lost duplicated corrupted resume)
declare -A file where expected
file[lost]=rtl/cor_capture.sv
where[lost]="capture packer: no write of a word ending in a gap"
expected[lost]="lost > 0 on clk_smp_a and clk_smp_b"
file[duplicated]=rtl/cor_lane_fetch.sv
where[duplicated]="lane fetch: next word advances on grant"
expected[duplicated]="duplicated > 0 on clk_core"
file[corrupted]=rtl/cor_capture.sv
where[corrupted]="capture packer: gap not zeroed in first half"
expected[corrupted]="corrupted > 0 on clk_smp_a and clk_smp_b"
file[resume]=rtl/cor_capture.sv
where[resume]="capture: 64-cycle settle wait after reset"
expected[resume]="longest resume > $resume_limit cycles on clk_smp_a and clk_smp_b"
where[control]="none"
expected[control]="RESTART PASS, every count 0"

plant_lost() {
    sed -i 's/end else if (store && second_half) begin/end else if (store \&\& second_half \&\& valid_pin) begin/' "$1"
}

plant_duplicated() {
    sed -i '/next_word <= restart_word;/,/next_word <= next_word + / s/end else if (issue) begin/end else if (grant) begin/' "$1"
}

plant_corrupted() {
    sed -i 's/first_half <= pair;/first_half <= data_pin;/' "$1"
}

plant_resume() {
    sed -i -f - "$1" << 'EOF'
s/assign store = storing | valid_pin;/assign store = (storing | valid_pin) \&\& settle_count[6];/
/^    \/\/ pack two cycles into a word/i\
    // wait for the digitizer to settle\
    logic [6:0] settle_count;\
\
    always_ff @(posedge clk_smp or negedge rst_n) begin\
        if (!rst_n) begin\
            settle_count <= '0;\
        end else if (!settle_count[6]) begin\
            settle_count <= settle_count + 7'd1;\
        end\
    end\

EOF
}

# Read one count from the scoreboard table, by clock row and column. The dump row has the
# same field positions, with a dash for the restarts and the resume.
count() {
    local field
    case $3 in
        resume) field=3 ;;
        words) field=5 ;;
        lost) field=6 ;;
        duplicated) field=7 ;;
        corrupted) field=8 ;;
    esac
    awk -v row="$2" -v field="$field" '
        /^clock  +restarts/ { table = 1; next }
        table && $1 == row { print $field; exit }' "$1"
}

# Compare the counts with the fault. Prints what was seen and returns 0 if it is the planted reason.
judge() {
    local fault=$1 log=$2 code=$3
    local verdict values clock column value

    if ! grep -q '^clock  *restarts' "$log"; then
        echo "no scoreboard table (exit code $code)"
        return 1
    fi
    verdict=$(grep -x -E 'RESTART (PASS|FAIL)' "$log" | tail -n 1)
    [[ -n $verdict ]] || verdict="no verdict"

    # gather every nonzero count, and the resumes over the limit
    values=""
    for clock in clk_smp_a clk_smp_b clk_core hclk; do
        for column in lost duplicated corrupted; do
            value=$(count "$log" "$clock" "$column")
            [[ $value =~ ^[0-9]+$ ]] || { echo "unreadable $column count of $clock"; return 1; }
            [[ $value -ne 0 ]] && values+="$column $value on $clock, "
        done
        if [[ $clock != hclk ]]; then
            value=$(count "$log" "$clock" resume)
            [[ $value =~ ^[0-9]+$ ]] || { echo "unreadable resume of $clock"; return 1; }
            [[ $value -gt $resume_limit ]] && values+="resume $value on $clock, "
        fi
    done
    values=${values%, }
    echo "$verdict, exit $code${values:+, $values}"

    if [[ $fault == control ]]; then
        [[ $verdict == "RESTART PASS" && $code -eq 0 && -z $values ]]
        return
    fi
    [[ $verdict == "RESTART FAIL" && $code -ne 0 ]] || return 1
    case $fault in
        duplicated)
            [[ $(count "$log" clk_core duplicated) -gt 0 ]]
            ;;
        resume)
            for clock in clk_smp_a clk_smp_b; do
                [[ $(count "$log" $clock resume) -gt $resume_limit ]] || return 1
                grep -q -E "^failed check resume $clock +[0-9]" "$log" || return 1
            done
            ;;
        *)
            [[ $(count "$log" clk_smp_a "$fault") -gt 0 && $(count "$log" clk_smp_b "$fault") -gt 0 ]]
            ;;
    esac
}

echo "plant: copies in $plants, seed $seed, $RESTART_COUNT restarts of each clock"
mkdir -p "$plants" || fail "cannot make $plants"
status=0
declare -A seen result

for fault in "${faults[@]}"; do
    copy=$plants/$fault

    # copy the sources
    echo "plant: $fault: copying the RTL and the bench to $copy"
    rm -rf "$copy"
    mkdir -p "$copy/tests"
    cp -r "$root/rtl" "$copy/rtl" && cp -r "$root/tests/restart" "$copy/tests/restart" || fail "copy failed"

    # plant the fault
    if [[ $fault != control ]]; then
        target=$copy/${file[$fault]}
        "plant_$fault" "$target"
        if cmp -s "$root/${file[$fault]}" "$target"; then
            fail "$fault: the edit did not apply to ${file[$fault]}"
        fi
        echo "plant: $fault: planted in ${file[$fault]} (${where[$fault]})"
        diff -u "$root/${file[$fault]}" "$target" > "$copy/plant.diff"
    fi

    # run the simulation on the copy
    echo "plant: $fault: running the restart simulation, log in $copy/run.log"
    start=$SECONDS
    bash "$copy/tests/restart/run.sh" > "$copy/run.log" 2>&1
    code=$?
    log=$copy/build/restart/seed$seed.log
    [[ -f $log ]] || log=$copy/run.log
    if seen[$fault]=$(judge "$fault" "$log" "$code"); then
        result[$fault]=yes
    else
        result[$fault]=NO
        status=1
    fi
    echo "plant: $fault: $((SECONDS - start)) s, ${seen[$fault]}, as expected: ${result[$fault]}"
    grep '^failed check' "$log" | sed "s/^/plant: $fault:   /"
done

# results
echo
printf '%-11s %-52s %-54s %-3s %s\n' fault "where planted" "expected failure" ok seen
for fault in "${faults[@]}"; do
    printf '%-11s %-52s %-54s %-3s %s\n' "$fault" "${where[$fault]}" "${expected[$fault]}" "${result[$fault]}" "${seen[$fault]}"
done
echo

if [[ $status -ne 0 ]]; then
    echo "plant: a run did not end as expected"
    echo "PLANT FAIL"
    exit 1
fi
echo "PLANT PASS"
