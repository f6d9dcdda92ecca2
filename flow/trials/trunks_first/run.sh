#!/usr/bin/env bash
set -euo pipefail
out=build/trunk_trial
trial=flow/trials/trunks_first
mkdir -p $out

openroad -exit -no_init -threads 1 $trial/write_guides.tcl > $out/write_guides.log 2>&1
openroad -exit -no_init -threads 4 $trial/route_trunks.tcl > $out/route_trunks.log 2>&1
python3 tests/physical/check_clock_trunks.py $out/trunks.odb || true

openroad -exit -no_init -threads 4 $trial/route_rest_free.tcl > $out/route_rest_free.log 2>&1
python3 tests/physical/check_clock_trunks.py $out/rest_free.odb || true

openroad -python -exit -no_init -no_splash -threads 1 $trial/hold_trunks.py hold $out/trunks.odb $out/trunks_held.odb
openroad -exit -no_init -threads 8 $trial/route_rest_held.tcl > $out/route_rest_held.log 2>&1
openroad -python -exit -no_init -no_splash -threads 1 $trial/hold_trunks.py release $out/rest_held.odb $out/trunks_held.odb $out/rest_held_released.odb
python3 tests/physical/check_clock_trunks.py $out/rest_held_released.odb
