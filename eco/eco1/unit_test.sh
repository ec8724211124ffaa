#!/usr/bin/env bash
# ============================================================================
# unit_test.sh : ni_rx refused data row test, release and patched
# ============================================================================
# Usage: eco/eco1/unit_test.sh
set -uo pipefail

cd "$(dirname "$0")/../.."

outdir="${ECO_UNIT_DIR:-build/eco1_unit}"
simulate=tools/sim_unit.sh
bench=eco/eco1/ni_rx_refused_tb.sv
top=ni_rx_refused_tb
fix=eco/eco1/ni_rx.patch
failed=0

# Release 1.3 keeps the header row of a refused packet. It must fail on the
# release check, so a run that stops before the checks counts as a fault.
log="$outdir/release.log"
"$simulate" "$top" "$log" rtl/ni_rx.sv "$bench"
status=$?
grep -h '^ni_rx_refused: ' "$log" | head -n 8
grep -h '^NI_RX REFUSED' "$log"
if grep -q '^NI_RX REFUSED FAIL' "$log" && grep -q 'no release of row' "$log"; then
    echo "unit-test: release 1.3 failed as it must"
elif grep -q '^NI_RX REFUSED PASS' "$log"; then
    failed=1
    echo "unit-test: release 1.3 passed, log $log"
else
    failed=1
    echo "unit-test: release 1.3 did not reach the release check (exit $status), log $log"
    tail -n 30 "$log"
fi

# Patched copy
mkdir -p "$outdir/eco1"
log="$outdir/eco1.log"
if ! patch --quiet --fuzz=0 --reject-file=- -o - rtl/ni_rx.sv "$fix" > "$outdir/eco1/ni_rx.sv"; then
    failed=1
    echo "unit-test: $fix does not apply to rtl/ni_rx.sv"
else
    "$simulate" "$top" "$log" "$outdir/eco1/ni_rx.sv" "$bench"
    status=$?
    grep -h '^ni_rx_refused: ' "$log" | head -n 8
    grep -h '^NI_RX REFUSED' "$log"
    if [ "$status" -eq 0 ] && grep -q '^NI_RX REFUSED PASS' "$log"; then
        echo "unit-test: patched ni_rx passed"
    else
        failed=1
        echo "unit-test: patched ni_rx FAILED (exit $status), log $log"
        tail -n 30 "$log"
    fi
fi

if [ "$failed" -eq 0 ]; then
    echo "ECO1 UNIT TEST PASS"
else
    echo "ECO1 UNIT TEST FAIL"
fi
exit "$failed"
