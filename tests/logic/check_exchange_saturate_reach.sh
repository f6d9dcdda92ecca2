#!/usr/bin/env bash
# Proves that a changed second stage of the exchange rescale gives the same references as the
# RTL's for every sample, both modes and every scale table, once each sits behind the real first
# stage (yosys SAT on a miter).
# Usage: tests/logic/check_exchange_saturate_reach.sh SATURATE.sv
set -euo pipefail
cd "$(dirname "$0")/../.."

saturate=$1
out=build/logic
mkdir -p "$out"
command -v yosys >/dev/null || { echo "FAIL: yosys is not on PATH"; exit 1; }

# The RTL's pair is read first and renamed, so that the changed one can use the same module names.
log=$out/exchange_saturate_reach_$(basename "$saturate" .sv).log
if timeout 600 yosys -p "read_slang rtl/top/exchange_rescale_shift.sv rtl/top/exchange_rescale_saturate.sv \
                 tests/logic/exchange_rescale_composed.sv --top exchange_rescale_composed; \
             rename exchange_rescale_composed exchange_rescale_plain; \
             read_slang rtl/top/exchange_rescale_shift.sv $saturate tests/logic/exchange_rescale_composed.sv \
                 --top exchange_rescale_composed; \
             proc; miter -equiv -flatten -make_assert exchange_rescale_plain exchange_rescale_composed miter; \
             hierarchy -top miter; sat -verify -prove-asserts -show-inputs miter" > "$log" 2>&1 \
   && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
    echo "PASS: $saturate gives the RTL's references behind the first stage for every input ($log)"
else
    echo "FAIL: $saturate differs from the RTL's second stage behind the first stage, or the proof did not finish ($log)"
    exit 1
fi
