#!/usr/bin/env bash
# Planted faults for the restart simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
plants=${RESTART_PLANT_BUILD:-$root/build/restart_plants}
export RESTART_SEEDS=${RESTART_SEEDS:-1}
export RESTART_COUNT=${RESTART_COUNT:-10}
export RESTART_BUILD_JOBS=${RESTART_BUILD_JOBS:-1}
export RESTART_PERIOD_NS=${RESTART_PERIOD_NS:-6.25}
parallel=${RESTART_PLANT_JOBS:-4}
seed=${RESTART_SEEDS%% *}
resume_limit=64

fail() {
    echo "plant: $*"
    echo "PLANT FAIL"
    exit 1
}

[[ $RESTART_SEEDS == "$seed" ]] || fail "give one seed in RESTART_SEEDS, found: $RESTART_SEEDS"
[[ $parallel =~ ^[1-4]$ ]] || fail "RESTART_PLANT_JOBS must be 1 to 4, found: $parallel"
[[ $RESTART_BUILD_JOBS =~ ^[1-4]$ ]] || fail "RESTART_BUILD_JOBS must be 1 to 4, found: $RESTART_BUILD_JOBS"
((RESTART_BUILD_JOBS * parallel <= 4)) ||
    fail "RESTART_BUILD_JOBS times RESTART_PLANT_JOBS must be 4 or less, found: $RESTART_BUILD_JOBS x $parallel"
for source in "$root"/rtl/*.sv "$root/tests/restart/run.sh" "$root/tests/restart/restart_tb.sv"; do
    [[ -f $source ]] || fail "missing $source"
done

# Describe the faults. The evidence lists what the run must show, each item either a count
# above zero ("COLUMN on CLOCK", a resume above the limit) or a failed check of the
# scoreboard ("check NAME"). Both antennas use the capture unit, so a fault planted there
# must count on both sample rows.
all_faults=(control lost duplicated corrupted resume rewrite repeat dump_twice dump_short
    dump_pause dump_read handoff release drop_free crossbar stop_ack quiet single_stop)
declare -A file where evidence

file[lost]=rtl/cor_capture.sv
where[lost]="capture packer: no write of a word ending in a gap"
evidence[lost]="lost on clk_smp_a, lost on clk_smp_b"

file[duplicated]=rtl/cor_lane_fetch.sv
where[duplicated]="lane fetch: next word advances on grant"
evidence[duplicated]="duplicated on clk_core"

file[corrupted]=rtl/cor_capture.sv
where[corrupted]="capture packer: gap not zeroed in first half"
evidence[corrupted]="corrupted on clk_smp_a, corrupted on clk_smp_b"

file[resume]=rtl/cor_capture.sv
where[resume]="capture: 64-cycle settle wait after reset"
evidence[resume]="resume on clk_smp_a, resume on clk_smp_b, check resume clk_smp_a, check resume clk_smp_b"

file[rewrite]=rtl/cor_capture.sv
where[rewrite]="capture writer: write held a cycle into a gap"
evidence[rewrite]="duplicated on clk_smp_a, duplicated on clk_smp_b, check word index clk_smp_a, check word index clk_smp_b"

file[repeat]=rtl/cor_capture.sv
where[repeat]="capture writer: stale word when it ends in a gap"
evidence[repeat]="duplicated on clk_smp_a, duplicated on clk_smp_b, check samples repeated clk_smp_a, check samples repeated clk_smp_b"

file[dump_twice]=rtl/cor_dump.sv
where[dump_twice]="dump writer: record one word long"
evidence[dump_twice]="duplicated on hclk"

file[dump_short]=rtl/cor_dump.sv
where[dump_short]="dump writer: record one word short"
evidence[dump_short]="lost on hclk"

file[dump_pause]=rtl/cor_dump.sv
where[dump_pause]="dump writer: word at the stop request not taken"
evidence[dump_pause]="lost on hclk"

file[dump_read]=rtl/cor_ahb_slave.sv
where[dump_read]="host read: buffer 0 data for either buffer"
evidence[dump_read]="corrupted on hclk"

file[handoff]=rtl/cor_ahb_slave.sv
where[handoff]="host end: hand-off seen on a rising toggle only"
evidence[handoff]="check dump hand-off"

file[release]=rtl/cor_dump.sv
where[release]="core end: release seen on a rising toggle only"
evidence[release]="check dump release"

file[drop_free]=rtl/cor_dump.sv
where[drop_free]="buffer choice: drop when the last buffer is held"
evidence[drop_free]="check dropped integrations"

file[crossbar]=rtl/cor_read_xbar.sv
where[crossbar]="read crossbar: data of every valid bank"
evidence[crossbar]="corrupted on clk_core"

file[stop_ack]=rtl/cor_clock_reset.sv
where[stop_ack]="clock stop: acknowledge without core_quiet"
evidence[stop_ack]="check reads at acknowledge"

file[quiet]=rtl/cor_dump.sv
where[quiet]="clock stop: dump quiet with words in flight"
evidence[quiet]="check dump at acknowledge"

file[single_stop]=tests/restart/restart_tb.sv
where[single_stop]="bench: no second clock stop in a record"
evidence[single_stop]="check stop in dump"

where[control]="none"
evidence[control]=""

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

plant_rewrite() {
    sed -i '/wr_data <= {pair, first_half};/{n;s/end else begin/end else if (!gap) begin/}' "$1"
}

plant_repeat() {
    sed -i 's/wr_data <= {pair, first_half};/wr_data <= valid_pin ? {pair, first_half} : wr_data;/' "$1"
}

plant_dump_twice() {
    sed -i "s/(record_word == 5'(LAST_WORD))/(record_word == 5'(RECORD_WORDS))/" "$1"
}

plant_dump_short() {
    sed -i "s/(record_word == 5'(LAST_WORD))/(record_word == 5'(LAST_WORD - 1))/" "$1"
}

plant_dump_pause() {
    sed -i 's/capture <= request;/capture <= request \&\& !core_stop;/' "$1"
}

plant_dump_read() {
    sed -i 's/assign hrdata = data_read_buffer ? dump_rd_data\[data_buffer_index\] : read_data;/assign hrdata = data_read_buffer ? dump_rd_data[0] : read_data;/' "$1"
}

plant_handoff() {
    sed -i 's/assign handoff_event = handoff_sync ^ handoff_last;/assign handoff_event = handoff_sync \& ~handoff_last;/' "$1"
}

plant_release() {
    sed -i 's/end else if (release_sync\[buffer\] != release_seen\[buffer\]) begin/end else if (release_sync[buffer] \&\& !release_seen[buffer]) begin/' "$1"
}

plant_drop_free() {
    sed -i 's/if (core_owns\[!last_buffer\]) begin/if (core_owns[last_buffer]) begin/' "$1"
}

plant_crossbar() {
    sed -i 's/(bank_data\[bank\] & {32{hit\[lane\]\[bank\]}})/(bank_data[bank] \& {32{bank_valid[bank]}})/' "$1"
}

plant_stop_ack() {
    sed -i 's/core_stop_ack <= core_stop & (core_stop_ack | core_quiet);/core_stop_ack <= core_stop;/' "$1"
}

plant_quiet() {
    sed -i 's/core_quiet <= (&lane_quiet) & core_stop & pipeline_empty;/core_quiet <= (\&lane_quiet) \& core_stop;/' "$1"
}

plant_single_stop() {
    sed -i "s/stop_core_clock(restarts_done\[CORE\] % 2 == 0);/stop_core_clock(1'b0);/" "$1"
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

# Spell out the evidence of a fault for the results table.
describe() {
    local item text=""
    local -a items
    IFS=',' read -r -a items <<< "${evidence[$1]}"
    for item in "${items[@]}"; do
        item=${item# }
        case $item in
            "resume on "*) text+="resume > $resume_limit cycles on ${item#resume on }, " ;;
            "check "*) text+="failed check ${item#check }, " ;;
            *) text+="${item%% on *} > 0 on ${item#* on }, " ;;
        esac
    done
    text=${text%, }
    echo "${text:-RESTART PASS, every count 0}"
}

# Compare the log with the fault. Prints what was seen and returns 0 if the run failed
# with every item of the fault's own evidence.
judge() {
    local fault=$1 log=$2 code=$3
    local verdict values clock column value item name
    local -a items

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

    # add the failed checks that the evidence names
    IFS=',' read -r -a items <<< "${evidence[$fault]}"
    for item in "${items[@]}"; do
        item=${item# }
        if [[ $item == "check "* ]]; then
            name=${item#check }
            value=$(sed -n -E "s/^failed check $name +([0-9]+)$/\1/p" "$log")
            [[ -n $value ]] && values+="$name $value, "
        fi
    done
    values=${values%, }
    echo "$verdict, exit $code${values:+, $values}"

    if [[ $fault == control ]]; then
        [[ $verdict == "RESTART PASS" && $code -eq 0 && -z $values ]]
        return
    fi
    [[ $verdict == "RESTART FAIL" && $code -ne 0 ]] || return 1

    # every item of the evidence must be there
    [[ ${#items[@]} -gt 0 ]] || return 1
    for item in "${items[@]}"; do
        item=${item# }
        case $item in
            "check "*)
                name=${item#check }
                grep -q -E "^failed check $name +[0-9]+$" "$log" || return 1
                ;;
            "resume on "*)
                [[ $(count "$log" "${item#resume on }" resume) -gt $resume_limit ]] || return 1
                ;;
            *)
                [[ $(count "$log" "${item#* on }" "${item%% on *}") -gt 0 ]] || return 1
                ;;
        esac
    done
}

# Run one copy in its own build folder and note its exit code and time.
run_copy() {
    local fault=$1 copy=$plants/$1 start=$SECONDS code
    RESTART_BUILD=$copy/build/restart bash "$copy/tests/restart/run.sh" > "$copy/run.log" 2>&1
    code=$?
    echo "$code $((SECONDS - start))" > "$copy/finished"
    echo "plant: $fault: finished after $((SECONDS - start)) s with exit code $code"
}

# take the faults from the command line, the control always first
faults=(control)
if [[ $# -eq 0 ]]; then
    faults=("${all_faults[@]}")
else
    for fault in "$@"; do
        [[ -n ${where[$fault]:-} ]] || fail "unknown fault $fault, known: ${all_faults[*]}"
        [[ $fault == control ]] || faults+=("$fault")
    done
fi

echo "plant: copies in $plants, seed $seed, $RESTART_COUNT restarts of each clock, clk_core at $RESTART_PERIOD_NS ns, $parallel runs at once"
mkdir -p "$plants" || fail "cannot make $plants"
status=0
declare -A seen result seconds

# copy the sources and plant the faults
for fault in "${faults[@]}"; do
    copy=$plants/$fault
    rm -rf "$copy"
    mkdir -p "$copy/tests"
    cp -r "$root/rtl" "$copy/rtl" && cp -r "$root/tests/restart" "$copy/tests/restart" || fail "copy failed"
    if [[ $fault != control ]]; then
        target=$copy/${file[$fault]}
        "plant_$fault" "$target"
        if cmp -s "$root/${file[$fault]}" "$target"; then
            fail "$fault: the edit did not apply to ${file[$fault]}"
        fi
        diff -u "$root/${file[$fault]}" "$target" > "$copy/plant.diff"
    fi
    echo "plant: $fault: copied to $copy, planted in ${file[$fault]:--} (${where[$fault]})"
done

# run the copies, a few at a time
start=$SECONDS
for fault in "${faults[@]}"; do
    while [[ $(jobs -r -p | wc -l) -ge $parallel ]]; do
        wait -n
    done
    echo "plant: $fault: running the restart simulation, log in $plants/$fault/run.log"
    run_copy "$fault" &
done
wait
echo "plant: every run finished after $((SECONDS - start)) s"

# judge each run
for fault in "${faults[@]}"; do
    copy=$plants/$fault
    log=$copy/build/restart/seed$seed.log
    [[ -f $log ]] || log=$copy/run.log
    read -r code seconds[$fault] < "$copy/finished" || { code=1; seconds[$fault]=-; }
    if seen[$fault]=$(judge "$fault" "$log" "$code"); then
        result[$fault]=yes
    else
        result[$fault]=NO
        status=1
    fi
    echo "plant: $fault: ${seen[$fault]}, as expected: ${result[$fault]}"
    grep '^failed check' "$log" | sed "s/^/plant: $fault:   /"
done

# results
echo
printf '%-11s %-50s %-4s %-3s %s\n' fault "where planted" time ok seen
for fault in "${faults[@]}"; do
    printf '%-11s %-50s %-4s %-3s %s\n' "$fault" "${where[$fault]}" "${seconds[$fault]}" "${result[$fault]}" "${seen[$fault]}"
    printf '%-11s %-50s %-4s %-3s %s\n' "" "" "" "" "expected: $(describe "$fault")"
done
echo

if [[ $status -ne 0 ]]; then
    echo "plant: a run did not end as expected"
    echo "PLANT FAIL"
    exit 1
fi
echo "PLANT PASS"
