#!/usr/bin/env bash
# Sample and record path unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PATH_TEST_BUILD:-$root/build/path_test}
cd "$root"

if ! command -v verilator > /dev/null; then
  echo "run.sh: verilator is not on PATH" >&2
  exit 1
fi

# Build the testbench
mkdir -p "$build"
echo "run.sh: building in $build"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --top-module path_tb -Mdir "$build" -f tests/path/files.f \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log" >&2
  echo "run.sh: build failed" >&2
  exit 1
fi

# Run it and insist on the closing line
echo "run.sh: running"
"$build/Vpath_tb" +verilator+quiet | tee "$build/run.log"
grep -qx "PATH UNIT PASS" "$build/run.log"
