#!/usr/bin/env bash
# ============================================================================
# sim_scan_shift.sh : simulator command for the scan shift check
# ============================================================================
# Usage: tools/sim_scan_shift.sh OUTDIR NETLIST BENCH
set -euo pipefail

outdir="$1"
netlist="$2"
bench="$3"
threads="${THREADS:-2}"
mkdir -p "$outdir"

python3 scripts/cell_models.py "$netlist" "$outdir"

poppy sim "$netlist" -f "$outdir/cell_models.f" \
    macros/fakeram7_2048x39.sv macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv macros/macro_fault.sv \
    "$bench" -nospecify --top scan_shift_tb \
    --threads 1 --build-threads "$threads" > "$outdir/shift.log" 2>&1
