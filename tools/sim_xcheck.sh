#!/usr/bin/env bash
# ============================================================================
# sim_xcheck.sh : simulator command for the four-state reset check
# ============================================================================
# Usage: tools/sim_xcheck.sh MODE OUTDIR [NETLIST]
set -euo pipefail

mode="$1"
outdir="$2"
netlist="${3:-}"
threads="${THREADS:-2}"
mkdir -p "$outdir"

# RTL, or a gate netlist with the kit's cell models
files=()
options=()
if [ -z "$netlist" ]; then
    files+=(-f rtl/files.f tb/models/ICGx1_ASAP7_75t_R.sv macros/cells/ICGx8DC_ASAP7_75t_R.sv)
else
    python3 scripts/cell_models.py "$netlist" "$outdir"
    files+=("$netlist" -f "$outdir/cell_models.f")
    options+=(-nospecify)
fi
files+=(macros/fakeram7_2048x39.sv macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv macros/macro_fault.sv)
files+=(tb/xcheck_tb.sv tests/xcheck_gate_probe.sv tests/xcheck_gate_bind.sv)

poppy sim "${files[@]}" "${options[@]}" --top xcheck_tb "+mode=$mode" \
    --threads 1 --build-threads "$threads" > "$outdir/$mode.log" 2>&1
