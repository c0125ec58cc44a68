#!/usr/bin/env bash
# Sample and record path unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PATH_TEST_BUILD:-$root/build/path_test}
period=${PATH_TEST_PERIOD_NS:-6.25}
cd "$root"

if [[ ! $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "run.sh: PATH_TEST_PERIOD_NS must be a period in ns, found: $period" >&2
  exit 1
fi

if ! command -v verilator > /dev/null; then
  echo "run.sh: verilator is not on PATH" >&2
  exit 1
fi

# Build the testbench. The clock's delays come from +period_ns at run time and are
# never zero, which the simulator is told.
mkdir -p "$build"
echo "run.sh: building in $build"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --no-sched-zero-delay --top-module path_tb \
    -Mdir "$build" -f tests/path/files.f \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log" >&2
  echo "run.sh: build failed" >&2
  exit 1
fi

# Run it and insist on the closing line and the period
echo "run.sh: running with clk_core at $period ns"
"$build/Vpath_tb" +verilator+quiet +period_ns="$period" | tee "$build/run.log"
grep -qx "PATH UNIT PASS" "$build/run.log"
if ! grep -qx "path: clk_core period $(printf '%.3f' "$period") ns" "$build/run.log"; then
  echo "run.sh: the testbench did not run clk_core at $period ns" >&2
  exit 1
fi
