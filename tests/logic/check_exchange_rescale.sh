#!/usr/bin/env bash
# Proves the exchange rescale's two stages, joined without their register, equal to the earlier
# one-cycle form for every sample, both modes and every scale table (yosys SAT on a miter).
# Usage: tests/logic/check_exchange_rescale.sh [SATURATE.sv]   (default rtl/top/exchange_rescale_saturate.sv)
# tests/cases/exchange_rescale_wrong_saturation.sv is a wrong second stage that the check must fail on.
set -euo pipefail
cd "$(dirname "$0")/../.."

saturate=${1:-rtl/top/exchange_rescale_saturate.sv}
out=build/logic
mkdir -p "$out"
command -v yosys >/dev/null || { echo "FAIL: yosys is not on PATH"; exit 1; }

log=$out/exchange_rescale_$(basename "$saturate" .sv).log
if timeout 600 yosys -p "read_slang rtl/top/exchange_rescale_shift.sv $saturate tests/logic/exchange_rescale_composed.sv \
                 tests/logic/exchange_rescale_ref.sv --top exchange_rescale_composed --top exchange_rescale_ref; \
             proc; miter -equiv -flatten -make_assert exchange_rescale_ref exchange_rescale_composed miter; \
             hierarchy -top miter; sat -verify -prove-asserts -show-inputs miter" > "$log" 2>&1 \
   && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
    echo "PASS: the exchange rescale's two stages equal the earlier form for every input ($log)"
else
    echo "FAIL: the exchange rescale's two stages differ from the earlier form, or the proof did not finish ($log)"
    exit 1
fi
