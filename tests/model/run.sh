#!/usr/bin/env bash
# Reference model self-test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MODEL_TEST_BUILD:-$root/build/model_test}
cd "$root"

if ! command -v verilator > /dev/null; then
  echo "run.sh: verilator is not on PATH" >&2
  exit 1
fi

# Build the self-test
mkdir -p "$build"
echo "run.sh: building in $build"
if ! verilator --binary -j 4 --top-module cor_model_test -Mdir "$build" -f tests/model/files.f \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log" >&2
  echo "run.sh: build failed" >&2
  exit 1
fi

# Run it and insist on the closing line
echo "run.sh: running"
"$build/Vcor_model_test" +verilator+quiet | tee "$build/run.log"
grep -qx "MODEL PASS" "$build/run.log"
