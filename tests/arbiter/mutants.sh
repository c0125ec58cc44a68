#!/usr/bin/env bash
# Bank arbiter mutants
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ARBITER_BUILD_DIR:-$root/build/arbiter}/mutants
rtl=$root/rtl/cor_bank_arbiter.sv

# Each mutant is a line number and a sed substitution on that line. The
# first two change the round-robin pointer and order; the others break the
# read address, the grant and the pending request for the other checks.
names=(pointer-update order-compare read-row extra-grant lost-request)
lines=(123 69 96 119 45)
edits=(
    's/if (bank_en\[bank\])/if (!bank_en[bank])/'
    's/% NUM_LANES == lane/% NUM_LANES != lane/'
    's/(pending_row\[lane\] \&/(pending_row[0] \&/'
    's/grant <= granted;/grant <= granted | pending_valid;/'
    's/else if (granted\[lane\])/else if (1'"'"'b1)/'
)

mkdir -p "$build"
status=0
rows=()

for index in "${!names[@]}"; do
    name=${names[$index]}
    line=${lines[$index]}
    copy=$build/$name/cor_bank_arbiter.sv
    mkdir -p "$build/$name"

    # apply the edit to a scratch copy and insist on one changed line
    sed -e "${line}${edits[$index]}" "$rtl" > "$copy"
    changed=$(diff "$rtl" "$copy" | grep -c '^>')
    if [[ $changed -ne 1 ]]; then
        echo "mutants: $name did not apply at line $line"
        rows+=("$(printf '%-16s %5s  %-8s %s' "$name" "$line" "ERROR" "edit did not apply")")
        status=1
        continue
    fi
    echo "mutants: $name at line $line: $(sed -n "${line}p" "$copy" | sed 's/^ *//')"

    # run the bench on the copy, which must fail
    log=$build/$name/bench.log
    ARBITER_RTL=$copy ARBITER_BUILD_DIR=$build/$name bash "$root/tests/arbiter/run.sh" > "$log" 2>&1
    result=$?
    first=$(grep -m 1 -E ': FAIL |Assertion failed|%Error' "$log" | sed 's/^ *//')
    if grep -q 'build failed' "$log"; then
        verdict=ERROR
        first="build failed, see $log"
        status=1
    elif [[ $result -ne 0 ]] && grep -qx 'ARBITER FAIL' "$log"; then
        verdict=KILLED
    else
        verdict=SURVIVED
        status=1
    fi
    echo "mutants: $name $verdict"
    rows+=("$(printf '%-16s %5s  %-8s %s' "$name" "$line" "$verdict" "${first:-no failing line}")")
done

# print the table
echo
printf '%-16s %5s  %-8s %s\n' "Mutant" "Line" "Result" "First failing line"
for row in "${rows[@]}"; do
    echo "$row"
done

if [[ $status -ne 0 ]]; then
    echo "ARBITER MUTANTS FAIL"
    exit 1
fi
echo "ARBITER MUTANTS PASS"
