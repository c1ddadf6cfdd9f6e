#!/usr/bin/env bash
# usage: tools/sim_four_state.sh TOP FILELIST LOG [+PLUSARG ...], with SIM_CMD from tools/tools.mk
set -euo pipefail

top=$1
filelist=$2
log=$3
shift 3
threads=${SIM_THREADS:-3}
cache=$(dirname "$log")/sim_cache

mkdir -p "$cache"
# Timing checks and specify paths are off: the cell models carry their own
# flip-flop delay, and their setup and hold windows are all zero.
$SIM_CMD -f "$filelist" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --cache "$cache" --seed 1 "$@" > "$log" 2>&1
