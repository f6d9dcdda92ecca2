#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/bench/fourstate
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
packages=$(ls rtl/*/*_pkg.sv 2>/dev/null || true)
sources=$(ls rtl/common/*.sv rtl/polarization/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$')

mkdir -p "$build"
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$build/fourstate.vvp" \
    $packages $sources \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" \
    tests/fourstate/fourstate_tb.sv
vvp -n "$build/fourstate.vvp" | tee "$build/fourstate.log"

# The run passes only on its own closing line.
[ "$(grep '^FOURSTATE' "$build/fourstate.log" | tail -1)" = "FOURSTATE PASS" ]
