#!/usr/bin/env bash
# Usage: tests/bench/run_bench.sh [run ...]   (every run when none is named)
# BENCH_BUILD moves the build folder (default build/bench).
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}
period_ns=7.142

# A run is a case, or a case and follow-on cases, each after a core reset (+then=A,B),
# which keeps the list within the twelve runs that sign-off takes.
runs=(workload "mode_switch +then=partner_step,step_window_formation"
      "skew +then=skew_short_frames,skew_long_frames,wrong_seq,slow_sources_skew"
      "partner_stop +then=dropout_skew,dropout_return,dropout_repeated" config tag_errors lookahead_drain overflow
      "reset_rx +then=rx_reset_minimum,formation_clear" reset_core tables "saturation +then=combiner_limits,hold_wait_backlog")
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# RTL and the kit's models of its SRAMs and clock-gate cell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
packages=$(ls rtl/*/*_pkg.sv 2>/dev/null || true)
sources=$(ls rtl/common/*.sv rtl/polarization/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$')
models=(
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
)
bench=(tb/rx_stream_driver.sv tb/fec_stream_checker.sv tb/ratsnake_xpic_tb.sv)

# Assertions in the RTL are evaluated here, unlike in the sign-off build.
mkdir -p "$build"
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps +define+FUNCTIONAL \
    --top-module ratsnake_xpic_tb --Mdir "$build/obj_dir" -o ratsnake_xpic_tb \
    $packages $sources "${models[@]}" "${bench[@]}" > "$build/verilator.log" 2>&1 \
    || { tail -40 "$build/verilator.log"; echo "build failed, see $build/verilator.log"; exit 1; }

# A run passes when its last line of its own is BENCH PASS and nothing failed.
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    read -ra words <<< "$run"
    log=$build/${words[0]}.log
    start=$(date +%s.%N)
    status=0
    "$build/obj_dir/ratsnake_xpic_tb" "+test=${words[0]}" "${words[@]:1}" "+period_ns=$period_ns" > "$log" 2>&1 \
        || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-16s %s %6.1f s  %s\n' "${run/ +then=/+}" "$verdict" "$seconds" \
        "$(grep -e '^FIGURE' -e '^BENCH FAIL' "$log" | tr '\n' ' ')"
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
