#!/usr/bin/env bash
# Simulation hook
set -uo pipefail

if [[ $# -lt 2 ]]; then
    echo "simulate: usage: $0 TOP FILE_LIST [PLUSARG ...]" >&2
    exit 2
fi
top=$1
file_list=$2
shift 2

poppy=${POPPY:-poppy}
command -v "$poppy" > /dev/null || { echo "simulate: $poppy is not on PATH" >&2; exit 2; }
[[ -f $file_list ]] || { echo "simulate: no file list $file_list" >&2; exit 2; }

# Run in four states from X with the specify blocks off. The runs are zero-delay, and timing is
# left to the static analysis of the layout.
echo "simulate: $($poppy --version 2>&1 | head -n 1), top $top, seed ${SIM_SEED:-1}"
exec "$poppy" sim -f "$file_list" --top "$top" --seed "${SIM_SEED:-1}" -nospecify \
    --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "$@"
