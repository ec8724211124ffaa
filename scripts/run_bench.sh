#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build and run the top-level testbench
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

# The level's design file, which names its patched bench (make copies)
DESIGN=${DESIGN:-build/ccpe/design.json}
[ -f "$DESIGN" ] || { echo "run_bench: no $DESIGN; run make copies first" >&2; exit 1; }
field() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(eval(sys.argv[2])))' "$DESIGN" "$1"
}

# runs, one plusargs entry each, as the design file lists them for sign-off
mapfile -t RUNS < <(field 'd["bench"]["plusargs"]')
mapfile -t BENCH < <(field 'd["bench"]["files"]')

BENCH_FILES=(
    "${BENCH[0]}"
    tb/models/ICGx1_ASAP7_75t_R.sv
    macros/cells/ICGx8DC_ASAP7_75t_R.sv
    "${BENCH[@]:1}"
)
PERIOD_NS=1.176
MODE=${1:-verilator}
BUILD=build/bench
if [ "$MODE" = four-state ]; then
    BUILD=build/bench-four-state
fi

mkdir -p "$BUILD"
field 'd["files"]' > "$BUILD/rtl.f"
{
    cat "$BUILD/rtl.f"
    ls macros/*.sv
    printf '%s\n' "${BENCH_FILES[@]}"
} > "$BUILD/files.f"

# images for $readmemh
python3 tests/gen_cases.py

run_all() {
    local failed=0
    for args in "${RUNS[@]}"; do
        local name
        name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
        local log="$BUILD/${name//[=,]/_}.log"
        local start end
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        if ! "$@" $args +period_ns=$PERIOD_NS > "$log" 2>&1; then
            :
        fi
        end=$(date +%s.%N)
        local last
        last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
        local verdict=FAIL
        if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
            verdict=PASS
        else
            failed=$((failed + 1))
        fi
        printf '%-28s %-5s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
            "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    done
    return $failed
}

case "$MODE" in
    verilator)
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            -j "${THREADS:-3}" --top-module ccpe_tb -Mdir "$BUILD/obj" -o ccpe_tb \
            -f "$BUILD/files.f" > "$BUILD/build.log" 2>&1 || { tail -n 30 "$BUILD/build.log"; exit 1; }
        run_all "$BUILD/obj/ccpe_tb"
        ;;
    four-state)
        run_all tools/sim_bench.sh "$BUILD/files.f"
        ;;
    *)
        echo "usage: scripts/run_bench.sh [verilator|four-state]" >&2
        exit 2
        ;;
esac
