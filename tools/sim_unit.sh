#!/usr/bin/env bash
# ============================================================================
# sim_unit.sh : simulator command for a unit testbench
# ============================================================================
# Usage: tools/sim_unit.sh TOP LOG FILE...
set -euo pipefail

top="$1"
log="$2"
shift 2
threads="${THREADS:-2}"
mkdir -p "$(dirname "$log")"

poppy sim "$@" --top "$top" --timescale 1ns/1ps --seed "${SEED:-1}" \
    --threads 1 --build-threads "$threads" > "$log" 2>&1
