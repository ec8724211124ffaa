#!/usr/bin/env bash
# ============================================================================
# run_models.sh : build and check the Murphi models
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../build/m}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}
mkdir -p "$build"

status=0
for name in ${MODELS:-msg pipe}; do
    echo "== $name"

    # generate and compile
    if ! rumur --threads "$threads" --pack-state off --deadlock-detection stuck \
            --output "$build/$name.c" "$here/$name.m"; then
        echo "FAIL $name: rumur"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "FAIL $name: compile"
        status=1
        continue
    fi

    # check, with the time limit
    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    grep -v 'states explored in' "$build/$name.log" > "$build/$name.report"
    summary=$(grep -E '^[[:space:]]+[0-9]+ states,' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ $rc -eq 124 ]; then
        echo "FAIL $name: over $limit s"
        status=1
    elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
        echo "FAIL $name: see $build/$name.report"
        sed -n '/error trace for/,/^$/p' "$build/$name.report" | head -4
        status=1
    else
        echo "PASS $name: $summary ($seconds s wall)"
    fi
done
exit $status
