#!/usr/bin/env bash
set -euo pipefail

name=$1
script=$2
shift 2

log_dir=build/top/logs
mkdir -p "$log_dir"

start=$(date +%s)
env "$@" openroad -exit -no_init -threads 3 "$script" > "$log_dir/$name.log" 2>&1 || {
    tail -n 30 "$log_dir/$name.log"
    echo "$name failed, see $log_dir/$name.log"
    exit 1
}
echo "$name: $(( $(date +%s) - start )) s" | tee -a "$log_dir/$name.log"
