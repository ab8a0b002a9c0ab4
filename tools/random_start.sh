#!/usr/bin/env bash
# Bench run from a random start
set -euo pipefail

work_dir=$1
test_name=$2
seed=$3

# Start every variable of the design two-state at random, then run the bench as usual
cd "$work_dir"
exec poppy sim -f files.f --top sample_queue_tb \
    --timescale 1ns/1ps --error-exit 1 \
    --two-state=random:"$seed" --two-state-module sample_queue \
    --seed "$seed" +test="$test_name"
