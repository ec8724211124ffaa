#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : known control outputs after reset, RTL or netlist
# ============================================================================
# Usage: scripts/xcheck.sh [NETLIST]
set -uo pipefail

netlist=""
if [ $# -gt 0 ]; then
    if [ ! -f "$1" ]; then
        echo "xcheck: no netlist $1" >&2
        echo "XCHECK FAIL"
        exit 1
    fi
    netlist="$(realpath "$1")"
fi
cd "$(dirname "$0")/.."

outdir="${XCHECK_DIR:-build/ccpe/xcheck}"
simulate=tools/sim_xcheck.sh
failed=0

# One probe in each macro clock gate, one gate for each macro clock pin
expected_probes=23

for mode in func bist; do
    log="$outdir/$mode/$mode.log"
    rm -f "$log"
    "$simulate" "$mode" "$outdir/$mode" $netlist
    status=$?
    verdict="$(grep -h -E '^XCHECK (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)"
    grep -h '^xcheck:' "$log" 2>/dev/null
    grep -h '^gate probe:' "$log" 2>/dev/null
    probes_passed="$(grep -c '^gate probe: .* PASS,' "$log" 2>/dev/null)"
    probes_failed="$(grep -c '^gate probe: .* FAIL,' "$log" 2>/dev/null)"
    echo "xcheck: $mode gate probes ${probes_passed:-0} passed and ${probes_failed:-0} failed, $expected_probes expected"
    if [ "$status" -eq 0 ] && [ "$verdict" = "XCHECK PASS" ] \
        && [ "${probes_passed:-0}" -eq "$expected_probes" ] && [ "${probes_failed:-0}" -eq 0 ]; then
        echo "xcheck: $mode passed"
    else
        failed=1
        echo "xcheck: $mode FAILED (exit $status), log $log"
        [ -n "$verdict" ] || tail -n 20 "$log" 2>/dev/null
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "XCHECK PASS"
else
    echo "XCHECK FAIL"
fi
exit "$failed"
