#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks run on every landing
# ============================================================================
set -uo pipefail

threads="${THREADS:-8}"
config=signoff/ccpe.toml
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0

record() {
    local name="$1" status="$2"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED (exit $status), log $logs/$name.log"
        tail -n 40 "$logs/$name.log"
    fi
}

# function checks beside the flow
signoff run "$config" --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci-function >"$logs/function.log" 2>&1 &
function_job=$!

# flow through placement, floorplan check and equivalence
make ci-flow THREADS="$threads" >"$logs/flow.log" 2>&1
record flow $?

# constraints and taps on the placed layout
if [ -f build/ccpe/layout/6_detail_place.def ]; then
    signoff run "$config" --early build/ccpe/layout/6_detail_place.def -j "$threads" \
        --out build/signoff/ci-early >"$logs/early.log" 2>&1
    record early $?
else
    echo "missing build/ccpe/layout/6_detail_place.def" >"$logs/early.log"
    record early 1
fi

wait "$function_job"
record function $?

grep -h -E "^SIGNOFF " "$logs/function.log" "$logs/early.log" 2>/dev/null

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
