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

# The RTL and the bench are the same for both grades, so the function checks
# run once, on the 850 MHz block's configuration and its patched bench.
{
    make copies LEVEL=ccpe &&
    signoff run signoff/ccpe.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/signoff/ci-function
} >"$logs/function.log" 2>&1 &
function_job=$!

# Bench of the 32-transaction derivative on its patched copies. The copies
# are made before the derivative's flow starts, which makes them again.
txn32_bench_job=
if make copies LEVEL=ccpe_txn32 >"$logs/txn32_bench.log" 2>&1; then
    signoff run signoff/ccpe_txn32.toml --only lock,design,bench -j 4 --out build/signoff/ci-txn32 \
        >>"$logs/txn32_bench.log" 2>&1 &
    txn32_bench_job=$!
fi

# Unit tests of the receive unit and of the derivative's engine control,
# RTL and bad cases, in seconds
THREADS=2 bash scripts/unit_test.sh >"$logs/unit_test.log" 2>&1
record "unit test" $? "$logs/unit_test.log"
THREADS=2 bash eco/eco2/unit_test.sh >"$logs/control_unit_test.log" 2>&1
record "engine control unit test" $? "$logs/control_unit_test.log"
make model-check LEVEL=ccpe_txn32 >"$logs/model_check.log" 2>&1
record "reference model checks" $? "$logs/model_check.log"

# Each level's flow through placement, floorplan check and equivalence, and
# the constraints and taps on its placed layout. The derivative also runs
# its outline case.
level_flow() {
    local level="$1" level_threads="$2"
    make ci-flow LEVEL="$level" THREADS="$level_threads" >"$logs/flow_$level.log" 2>&1 || return 1
    if [ "$level" = ccpe_txn32 ]; then
        make outline-case LEVEL="$level" THREADS="$level_threads" >>"$logs/flow_$level.log" 2>&1 || return 1
    fi
    local placed="build/$level/layout/6_detail_place.def"
    if [ ! -f "$placed" ]; then
        echo "missing $placed" >"$logs/early_$level.log"
        return 2
    fi
    signoff run "signoff/$level.toml" --early "$placed" -j "$level_threads" \
        --out "build/signoff/ci-early-$level" >"$logs/early_$level.log" 2>&1 || return 3
}

# The derivative runs at the thread count of its recorded placement
level_flow ccpe_1ghz "$grade_threads" &
grade_job=$!
level_flow ccpe_txn32 "$threads" &
txn32_job=$!
for level in ccpe ccpe_1ghz ccpe_txn32; do
    case $level in
        ccpe)      level_flow ccpe "$threads" ;;
        ccpe_1ghz) wait "$grade_job" ;;
        *)         wait "$txn32_job" ;;
    esac
    status=$?
    case $status in
        0) record "flow and early check of $level" 0 "$logs/flow_$level.log" ;;
        1) record "flow of $level" 1 "$logs/flow_$level.log" ;;
        *) record "early check of $level" "$status" "$logs/early_$level.log" ;;
    esac
done

wait "$function_job"
record function $? "$logs/function.log"
if [ -n "$txn32_bench_job" ]; then
    wait "$txn32_bench_job"
    record "derivative bench" $? "$logs/txn32_bench.log"
else
    record "derivative copies" 1 "$logs/txn32_bench.log"
fi

grep -h -E "^SIGNOFF " "$logs/function.log" "$logs/txn32_bench.log" \
    "$logs"/early_*.log 2>/dev/null

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
