#!/usr/bin/env bash
# ============================================================================
# unit_test.sh : ni_rx event test on the RTL and its mutant
# ============================================================================
# Usage: scripts/unit_test.sh
set -uo pipefail

cd "$(dirname "$0")/.."

outdir="${UNIT_DIR:-build/unit}"
simulate=tools/sim_unit.sh
bench=tests/ni_rx_events_tb.sv
top=ni_rx_events_tb
mutation=tests/cases/ni_rx_event_stuck.patch
failed=0

# RTL as it stands
log="$outdir/rtl.log"
"$simulate" "$top" "$log" rtl/ni_rx.sv "$bench"
status=$?
grep -h '^NI_RX EVENTS' "$log"
if [ "$status" -eq 0 ] && grep -q '^NI_RX EVENTS PASS' "$log" && ! grep -q 'ni_rx_events:' "$log"; then
    echo "unit-test: ni_rx passed"
else
    failed=1
    echo "unit-test: ni_rx FAILED (exit $status), log $log"
    tail -n 30 "$log"
fi

# Copy with the last data flit's event term stuck at one. It must fail on
# the test's own check, so a copy that does not build counts as a fault.
mkdir -p "$outdir/mutant"
log="$outdir/mutant.log"
if ! patch --quiet --fuzz=0 --reject-file=- -o - rtl/ni_rx.sv "$mutation" > "$outdir/mutant/ni_rx.sv"; then
    failed=1
    echo "unit-test: $mutation does not apply to rtl/ni_rx.sv"
else
    "$simulate" "$top" "$log" "$outdir/mutant/ni_rx.sv" "$bench"
    status=$?
    grep -h 'ni_rx_events:' "$log" | head -n 5
    grep -h '^ni_rx_events: [0-9]* errors in ' "$log"
    grep -h '^NI_RX EVENTS' "$log"
    if [ "$status" -ne 0 ] && grep -q '^NI_RX EVENTS FAIL' "$log"; then
        echo "unit-test: the stuck event term failed as it must"
    elif [ "$status" -eq 0 ]; then
        failed=1
        echo "unit-test: the stuck event term passed, log $log"
    else
        failed=1
        echo "unit-test: the stuck event term did not reach the test's checks (exit $status), log $log"
        tail -n 30 "$log"
    fi
fi

if [ "$failed" -eq 0 ]; then
    echo "UNIT TEST PASS"
else
    echo "UNIT TEST FAIL"
fi
exit "$failed"
