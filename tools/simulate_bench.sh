#!/usr/bin/env bash
# Top testbench runs in poppy
set -u

# Compile and run at once in four states from a file list, a seed and the run's plusargs
list=$1
seed=$2
shift 2

# Start the design from random two-state values drawn from RANDOM_START, where it is set
start=()
if [ -n "${RANDOM_START:-}" ]; then
  start=(--two-state="random:$RANDOM_START" --two-state-module rms_top)
fi
exec poppy sim -f "$list" --top rms_tb --timescale 1ns/1ps --seed "$seed" --threads 1 --build-threads 4 \
  --cache build/bench/four_state/cache "${start[@]}" "$@"
