#!/usr/bin/env bash
# Proves the exchange rescale's datapath, from the ports to the D inputs of reference_i and
# reference_q, equal to its earlier form for every sample, both modes and every scale table
# (yosys SAT on a miter).
# Usage: tests/logic/check_exchange_rescale.sh [DESIGN.sv]   (default rtl/top/exchange_rescale_datapath.sv)
# tests/cases/exchange_rescale_wrong_saturation.sv is a wrong design that the check must fail on.
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-rtl/top/exchange_rescale_datapath.sv}
out=build/logic
mkdir -p "$out"
command -v yosys >/dev/null || { echo "FAIL: yosys is not on PATH"; exit 1; }

log=$out/$(basename "$design" .sv).log
if timeout 600 yosys -p "read_slang $design tests/logic/exchange_rescale_ref.sv \
                 --top exchange_rescale_datapath --top exchange_rescale_ref; \
             proc; miter -equiv -flatten -make_assert exchange_rescale_ref exchange_rescale_datapath miter; \
             hierarchy -top miter; sat -verify -prove-asserts -show-inputs miter" > "$log" 2>&1 \
   && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
    echo "PASS: exchange_rescale_datapath equals the earlier form for every input ($log)"
else
    echo "FAIL: exchange_rescale_datapath differs from the earlier form, or the proof did not finish ($log)"
    exit 1
fi
