#!/usr/bin/env bash
# Proves the two-stage exchange rescale, with its register, clock gate and reset, equal at its
# outputs in every cycle to the earlier one-cycle form, from the reset state (yosys temporal
# induction on a miter; the clock gate is a latch model of the kit's cell).
# Usage: tests/logic/check_exchange_sequence.sh [EXCHANGE.sv]   (default rtl/top/exchange_rescale.sv)
# tests/cases/exchange_rescale_swapped_axes.sv is a wrong design that the check must fail on.
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-rtl/top/exchange_rescale.sv}
out=build/logic
mkdir -p "$out"
command -v yosys >/dev/null || { echo "FAIL: yosys is not on PATH"; exit 1; }

log=$out/exchange_sequence_$(basename "$design" .sv).log
if timeout 600 yosys -p "read_slang tests/logic/exchange_rescale_sequence.sv tests/logic/slgcp_model.sv \
                 rtl/common/clock_gate.sv tests/logic/exchange_rescale_one_cycle.sv tests/logic/exchange_rescale_ref.sv $design \
                 rtl/top/exchange_rescale_shift.sv rtl/top/exchange_rescale_saturate.sv --top exchange_rescale_sequence; \
             proc; flatten; opt_clean; clk2fflogic; opt_clean; \
             sat -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 6 -verify" > "$log" 2>&1 \
   && grep -q "Induction step proven: SUCCESS" "$log"; then
    echo "PASS: the two-stage exchange rescale equals the one-cycle form in every cycle ($log)"
else
    echo "FAIL: the two-stage exchange rescale differs from the one-cycle form, or the proof did not finish ($log)"
    exit 1
fi
