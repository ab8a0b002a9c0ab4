#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

work_dir=$1
threads=${SIM_THREADS:-4}

# Run the generated testbench on the cell models, four-state and without timing
cd "$work_dir"
exec poppy sim -f files.f --top scan_shift_tb \
    -nospecify --timescale 1ns/1ps --error-exit 1 \
    --threads "$threads" --build-threads "$threads"
