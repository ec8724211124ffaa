#!/usr/bin/env bash
# ============================================================================
# unit_test.sh : engine start, stop and drop counters, release and patched
# ============================================================================
# Usage: eco/eco2/unit_test.sh
set -uo pipefail

cd "$(dirname "$0")/../.."

outdir="${ECO2_UNIT_DIR:-build/eco2_unit}"
simulate=tools/sim_unit.sh
bench=eco/eco2/engine_control_tb.sv
top=engine_control_tb
support=(rtl/secded_enc32.sv rtl/secded_dec32.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv
         rtl/pe_decode.sv rtl/pe_alu.sv rtl/pe_regfile.sv rtl/pe_load_align.sv)
failed=0

# Release 1.5 loses a start written while the engine drains and a drop in
# the cycle of a DROPPED write. It must fail on those checks, so a run that
# stops before them counts as a fault.
run() {
    local name="$1" core="$2" config="$3"
    log="$outdir/$name.log"
    "$simulate" "$top" "$log" "${support[@]}" "$core" "$config" "$bench"
    status=$?
}

expect_fail() {
    local name="$1" what="$2"
    shift 2
    grep -h '^engine_control: ' "$log" | head -n 8
    grep -h '^ENGINE CONTROL' "$log"
    local missing=0
    for pattern in "$@"; do
        grep -q "$pattern" "$log" || missing=1
    done
    if grep -q '^ENGINE CONTROL FAIL [0-9]' "$log" && [ "$missing" -eq 0 ]; then
        echo "unit-test: $what failed as it must"
    elif grep -q '^ENGINE CONTROL PASS' "$log"; then
        failed=1
        echo "unit-test: $what passed, log $log"
    else
        failed=1
        echo "unit-test: $what did not fail on its own checks (exit $status), log $log"
        tail -n 30 "$log"
    fi
}

# Patched copies, and mutants of the new logic made from them
patched() {
    local name="$1" source="$2" fix="$3"
    mkdir -p "$outdir/$name"
    if ! patch --quiet --fuzz=0 --reject-file=- -o - "$source" "$fix" > "$outdir/$name/$(basename "$source")"; then
        failed=1
        echo "unit-test: $fix does not apply to $source"
        return 1
    fi
}

mutant() {
    local name="$1" file="$2" from="$3" to="$4"
    mkdir -p "$outdir/$name"
    if ! grep -qF "$from" "$file"; then
        failed=1
        echo "unit-test: mutant $name finds no '$from' in $file"
        return 1
    fi
    python3 -c 'import sys; text = open(sys.argv[1]).read(); sys.stdout.write(text.replace(sys.argv[2], sys.argv[3], 1))' \
        "$file" "$from" "$to" > "$outdir/$name/$(basename "$file")"
}

# Release
run release rtl/pe_core.sv rtl/cfg_unit.sv
expect_fail release "release 1.5" 'reload across a hold: 0 starts' 'DROPPED written in the cycle of an ack drop'

# Patched
if patched eco2 rtl/pe_core.sv eco/eco2/pe_core.patch && patched eco2 rtl/cfg_unit.sv eco/eco2/cfg_unit.patch; then
    core="$outdir/eco2/pe_core.sv"
    config="$outdir/eco2/cfg_unit.sv"
    run eco2 "$core" "$config"
    grep -h '^engine_control: ' "$log" | head -n 8
    grep -h '^ENGINE CONTROL' "$log"
    if [ "$status" -eq 0 ] && grep -q '^ENGINE CONTROL PASS' "$log" && ! grep -q '^engine_control: ' "$log"; then
        echo "unit-test: patched pe_core and cfg_unit passed"
    else
        failed=1
        echo "unit-test: patched pe_core and cfg_unit FAILED (exit $status), log $log"
        tail -n 30 "$log"
    fi

    # pending start also set while the engine runs normally
    if mutant running_start "$core" 'start && running && !fetching' 'start && running'; then
        run running_start "$outdir/running_start/pe_core.sv" "$config"
        expect_fail running_start "a start kept while the engine runs" 'after a start written while running'
    fi

    # pending start taken against a stop in the same cycle
    if mutant stop_ignored "$core" '(start || (start_pending && !stop)) && !running' '(start || start_pending) && !running'; then
        run stop_ignored "$outdir/stop_ignored/pe_core.sv" "$config"
        expect_fail stop_ignored "a pending start that ignores a stop" 'CONTROL = 0, 1, 0 with the last stop 0 cycles'
    fi

    # pending start kept through a reset
    if mutant reset_kept "$core" "            start_pending <= 1'b0;
        end else if (stop || start_accept)" "            start_pending <= start_pending;
        end else if (stop || start_accept)"; then
        run reset_kept "$outdir/reset_kept/pe_core.sv" "$config"
        expect_fail reset_kept "a pending start kept through a reset" 'reset with a start pending'
    fi

    # two drops in the write cycle counted as one
    if mutant both_as_one "$config" 'read_dropped && reply_dropped, read_dropped != reply_dropped' \
            '1'"'"'b0, read_dropped || reply_dropped'; then
        run both_as_one "$core" "$outdir/both_as_one/cfg_unit.sv"
        expect_fail both_as_one "two drops in the write cycle counted as one" 'read-data and a reply drop'
    fi
fi

if [ "$failed" -eq 0 ]; then
    echo "ECO2 UNIT TEST PASS"
else
    echo "ECO2 UNIT TEST FAIL"
fi
exit "$failed"
