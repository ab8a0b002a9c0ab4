#!/usr/bin/env bash
# Reset X simulation
set -euo pipefail

work_dir=$1
threads=${SIM_THREADS:-4}

# Run in four states from X: neither -initreg nor --x-initial may be given
cd "$work_dir"
exec poppy sim -f files.f --top reset_x_tb \
    -nospecify --timescale 1ns/1ps --error-exit 1 \
    --threads "$threads" --build-threads "$threads"
