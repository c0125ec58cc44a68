#!/usr/bin/env bash
# Tool check
set -u

missing=0

# Report each command with its version, or its absence
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad python3 make yosys sby z3; do
    if command -v "$tool" >/dev/null 2>&1; then
        echo "tools: $tool at $(command -v "$tool")"
    else
        echo "tools: $tool is missing"
        missing=1
    fi
done

# Check the flow and the kit
for folder in "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2" "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram"; do
    if [[ -d $folder ]]; then
        echo "tools: found $folder"
    else
        echo "tools: missing $folder"
        missing=1
    fi
done

if [[ $missing -ne 0 ]]; then
    echo "tools: FAIL"
    exit 1
fi
echo "tools: PASS"
