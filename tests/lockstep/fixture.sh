#!/usr/bin/env bash
# Release 2.1 RTL as a lockstep reference
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
commit=${1:-6978453}
out=$root/tests/fixtures/release_2_1

# Copy the sources of the release commit with every module renamed r21_*, so that both
# releases can stand in one simulation.
mkdir -p "$out"
rm -f "$out"/*.sv
files=$(git -C "$root" show "$commit:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
[[ -n $files ]] || { echo "fixture: no RTL files in design.json of $commit"; exit 1; }
for file in $files; do
    name=r21_$(basename "$file")
    {
        echo "// Release 2.1 $(basename "$file" .sv), written by tests/lockstep/fixture.sh from commit $commit"
        git -C "$root" show "$commit:$file" | sed -E 's/\b(cor_[a-z0-9_]+|traunsee_cor)\b/r21_\1/g'
    } > "$out/$name"
    echo "fixture: $out/$name"
done

# Fail on a module that kept its own name, because it would clash with the RTL under test.
if grep -nE '^\s*module\s+' "$out"/*.sv | grep -vE 'module\s+r21_'; then
    echo "fixture: module not renamed"
    exit 1
fi
echo "fixture: $(ls "$out"/*.sv | wc -l) files from $commit"
