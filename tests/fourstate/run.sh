#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/bench/fourstate
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Icarus has no concurrent assertions, so a copy of the RTL without them is simulated.
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
python3 - "$build/rtl" <<'PYTHON'
import pathlib
import sys

for path in pathlib.Path(sys.argv[1]).glob("*/*.sv"):
    text = path.read_text()
    kept = []
    position = 0
    while (start := text.find("assert property", position)) >= 0:
        kept.append(text[position:start])
        depth = 0
        end = start
        while text[end] != ";" or depth:
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        position = end + 1
    kept.append(text[position:])
    path.write_text("".join(kept))
PYTHON

packages=$(ls "$build"/rtl/*/*_pkg.sv 2>/dev/null || true)
sources=$(ls "$build"/rtl/common/*.sv "$build"/rtl/polarization/*.sv "$build"/rtl/top/*.sv | grep -v '_pkg\.sv$')
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$build/fourstate.vvp" \
    $packages $sources \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" \
    tests/fourstate/fourstate_tb.sv 2> "$build/iverilog.log" \
    || { grep -v -e 'ifnone with an edge' -e 'constant selects in always' "$build/iverilog.log"; exit 1; }
vvp -n "$build/fourstate.vvp" | tee "$build/fourstate.log"

# The run passes only on its own closing line.
[ "$(grep '^FOURSTATE' "$build/fourstate.log" | tail -1)" = "FOURSTATE PASS" ]
