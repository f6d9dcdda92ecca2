#!/usr/bin/env bash
set -euo pipefail

name=$1
threads=$2
script=$3
shift 3

log_dir=build/polarization/logs
mkdir -p "$log_dir"

start=$(date +%s)
env "$@" openroad -exit -no_init -threads "$threads" "$script" > "$log_dir/$name.log" 2>&1 || {
    tail -n 30 "$log_dir/$name.log"
    echo "$name failed, see $log_dir/$name.log"
    exit 1
}

# A constraint that matches nothing fails the stage.
if grep -E "^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" "$log_dir/$name.log"; then
    echo "$name: a constraint matches nothing, see $log_dir/$name.log"
    exit 1
fi
echo "$name: $(( $(date +%s) - start )) s" | tee -a "$log_dir/$name.log"
