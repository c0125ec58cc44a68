#!/usr/bin/env bash
# Release 1.1 RTL as a lockstep reference
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
commit=${1:-7c8b75c}
out=$root/tests/fixtures/release_1_1

# Copy the sources of the release commit with every module renamed r11_*, so that both
# releases can stand in one simulation.
mkdir -p "$out"
rm -f "$out"/*.sv
files=$(git -C "$root" show "$commit:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
for file in $files; do
    name=r11_$(basename "$file")
    {
        echo "// Release 1.1 $(basename "$file" .sv), written by tests/lockstep/fixture.sh from commit $commit"
        git -C "$root" show "$commit:$file" | sed -E 's/\b(cor_[a-z0-9_]+|traunsee_cor)\b/r11_\1/g'
    } > "$out/$name"
    echo "fixture: $out/$name"
done
