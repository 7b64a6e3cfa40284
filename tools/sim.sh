#!/usr/bin/env bash
# Four-state simulation with poppy
# Arguments: top module, log file, then sources, plusargs and options for the simulator
set -uo pipefail

top=$1
log=$2
shift 2
command -v poppy >/dev/null || { echo "sim: poppy not found" | tee "$log"; exit 127; }

# Run with the specify blocks off, since cell timing is not simulated
options=(--threads "${SIM_THREADS:-4}" --timescale "${SIM_TIMESCALE:-1ns/1ps}" -nospecify --top "$top")

# Drop the design's assertions where a check asks for it
# From an unknown start they fail on unknown clocks before any reset has acted.
if [[ ${SIM_ASSERTIONS:-on} == off ]]; then
  options+=(--no-assert)
fi
poppy sim "${options[@]}" "$@" >"$log" 2>&1
