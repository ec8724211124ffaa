#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks run on every landing
# ============================================================================
set -uo pipefail

threads="${THREADS:-8}"
grade_threads="${GRADE_THREADS:-4}"
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0

record() {
    local name="$1" status="$2" log="$3"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED (exit $status), log $log"
        tail -n 40 "$log"
    fi
}

# The RTL and the testbench are the same for both grades, so the function
# checks run once, on the 850 MHz block's configuration.
signoff run signoff/ccpe.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci-function >"$logs/function.log" 2>&1 &
function_job=$!

# Bench of functional ECO 1 on its patched copies of ni_rx.sv and the bench
{
    make eco-copies LEVEL=ccpe_eco1 &&
    signoff run signoff/ccpe_eco1.toml --only lock,design,bench -j 4 --out build/signoff/ci-eco1
} >"$logs/eco_bench.log" 2>&1 &
eco_bench_job=$!

# Unit tests of the receive unit, RTL and bad cases, in seconds
THREADS=2 bash scripts/unit_test.sh >"$logs/unit_test.log" 2>&1
record "unit test" $? "$logs/unit_test.log"
THREADS=2 bash eco/eco1/unit_test.sh >"$logs/eco_unit_test.log" 2>&1
record "ECO unit test" $? "$logs/eco_unit_test.log"

# Each grade's flow through placement, floorplan check and equivalence, and
# the constraints and taps on its placed layout
level_flow() {
    local level="$1" level_threads="$2"
    make ci-flow LEVEL="$level" THREADS="$level_threads" >"$logs/flow_$level.log" 2>&1 || return 1
    local placed="build/$level/layout/6_detail_place.def"
    if [ ! -f "$placed" ]; then
        echo "missing $placed" >"$logs/early_$level.log"
        return 2
    fi
    signoff run "signoff/$level.toml" --early "$placed" -j "$level_threads" \
        --out "build/signoff/ci-early-$level" >"$logs/early_$level.log" 2>&1 || return 3
}

level_flow ccpe_1ghz "$grade_threads" &
grade_job=$!
for level in ccpe ccpe_1ghz; do
    if [ "$level" = ccpe ]; then
        level_flow ccpe "$threads"
    else
        wait "$grade_job"
    fi
    status=$?
    case $status in
        0) record "flow and early check of $level" 0 "$logs/flow_$level.log" ;;
        1) record "flow of $level" 1 "$logs/flow_$level.log" ;;
        *) record "early check of $level" "$status" "$logs/early_$level.log" ;;
    esac
done

wait "$function_job"
record function $? "$logs/function.log"
wait "$eco_bench_job"
record "ECO bench" $? "$logs/eco_bench.log"

grep -h -E "^SIGNOFF " "$logs/function.log" "$logs/eco_bench.log" "$logs"/early_*.log 2>/dev/null

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
