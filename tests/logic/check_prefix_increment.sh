#!/usr/bin/env bash
# Proves prefix_increment equal to the value plus one for every input (yosys SAT on a miter),
# at the frame counters' width and at a width that is not a power of two.
# Usage: tests/logic/check_prefix_increment.sh [DESIGN.sv]   (default rtl/top/prefix_increment.sv)
# tests/cases/prefix_increment_short_span.sv is a wrong design that the check must fail on.
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-rtl/top/prefix_increment.sv}
out=build/logic
mkdir -p "$out"
command -v yosys >/dev/null || { echo "FAIL: yosys is not on PATH"; exit 1; }

status=0
for width in 32 13; do
    log=$out/prefix_increment_$width.log
    if yosys -p "read_slang $design tests/logic/prefix_increment_ref.sv \
                     -G WIDTH=$width --top prefix_increment --top prefix_increment_ref; \
                 proc; miter -equiv -flatten -make_assert prefix_increment_ref prefix_increment miter; \
                 hierarchy -top miter; sat -verify -prove-asserts -show-inputs miter" > "$log" 2>&1 \
       && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
        echo "PASS: prefix_increment equals the value plus one at WIDTH=$width ($log)"
    else
        echo "FAIL: prefix_increment differs from the value plus one at WIDTH=$width, or the proof did not finish ($log)"
        status=1
    fi
done
exit $status
