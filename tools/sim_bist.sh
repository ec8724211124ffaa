#!/usr/bin/env bash
# ============================================================================
# sim_bist.sh : simulator command for one BIST bench run
# ============================================================================
# Usage: tools/sim_bist.sh FILELIST LOG PLUSARGS...
set -euo pipefail

files="$1"
log="$2"
shift 2
threads="${THREADS:-3}"

# Four-state, from X. Netlists run with the kit's cell models and no specify paths.
poppy sim --timescale 1ns/1ps -f "$files" -nospecify --top ccpe_tb \
    --threads 1 --build-threads "$threads" "$@" > "$log" 2>&1
