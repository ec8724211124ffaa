#!/usr/bin/env bash
# ============================================================================
# bist_sweep.sh : BIST runs with a stuck bit in each macro
# ============================================================================
# Usage: scripts/bist_sweep.sh OUTDIR [NETLIST [MACRO...]]
set -uo pipefail

outdir="$1"
netlist="${2:-}"
shift $(( $# < 2 ? $# : 2 ))
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
    echo "bist_sweep: no netlist $netlist" >&2
    exit 1
fi
[ -z "$netlist" ] || netlist="$(realpath "$netlist")"
case "$outdir" in
    /*) ;;
    *) outdir="$PWD/$outdir" ;;
esac
cd "$(dirname "$0")/.."

# Stuck bit of each macro, spread over words, check bits and byte lanes
declare -A FAULT_BIT=(
    [u_imem]=38  [u_dmem0]=0   [u_dmem1]=20
    [u_dir0]=63  [u_dir1]=7    [u_dir2]=31  [u_dir3]=48
    [u_pbuf0]=0  [u_pbuf1]=15  [u_pbuf2]=23 [u_pbuf3]=31
    [u_pbuf4]=32 [u_pbuf5]=47  [u_pbuf6]=55 [u_pbuf7]=63
)
ORDER=(u_imem u_dmem0 u_dmem1 u_dir0 u_dir1 u_dir2 u_dir3
       u_pbuf0 u_pbuf1 u_pbuf2 u_pbuf3 u_pbuf4 u_pbuf5 u_pbuf6 u_pbuf7)

# The first run of the test ends near cycle 23,000, so the fault starts in
# the idle time before the second run.
FAULT_CYCLE=27000
PERIOD_NS="${PERIOD_NS:-1.176}"

macros=("$@")
[ ${#macros[@]} -gt 0 ] || macros=("${ORDER[@]}")
for macro in "${macros[@]}"; do
    if [ -z "${FAULT_BIT[$macro]:-}" ]; then
        echo "bist_sweep: no macro $macro" >&2
        exit 1
    fi
done

# File list. A derivative names its patched RTL list in BIST_FILE_LIST and
# the folder of its patched bench files in BIST_BENCH_COPIES.
mkdir -p "$outdir"
python3 tests/gen_cases.py > /dev/null
files="$outdir/files.f"
rtl_list="${BIST_FILE_LIST:-rtl/files.f}"
bench_copies="${BIST_BENCH_COPIES:-}"
if [ ! -f "$rtl_list" ] || { [ -n "$bench_copies" ] && [ ! -d "$bench_copies" ]; }; then
    echo "bist_sweep: no $rtl_list or no folder ${bench_copies:-}" >&2
    exit 1
fi
bench_file() {
    if [ -n "$bench_copies" ] && [ -f "$bench_copies/$(basename "$1")" ]; then
        echo "$bench_copies/$(basename "$1")"
    else
        echo "$1"
    fi
}
if [ -z "$netlist" ]; then
    grep -v '^//' "$rtl_list" > "$files"
    printf "%s\n" tb/models/ICGx1_ASAP7_75t_R.sv macros/cells/ICGx8DC_ASAP7_75t_R.sv >> "$files"
else
    python3 scripts/cell_models.py "$netlist" "$outdir" > /dev/null || exit 1
    { echo "$netlist"; cat "$outdir/cell_models.f"; } > "$files"
fi
ls macros/*.sv >> "$files"
for file in tb/ccpe_tb_pkg.sv tb/router_model.sv tb/memory_model.sv tb/port_checker.sv tb/ccpe_tb.sv \
    tb/bist_readback.sv tb/bist_macro_activity.sv tb/bist_binds.sv; do
    bench_file "$file"
done >> "$files"

# Runs
runs=("none")
for macro in "${macros[@]}"; do
    runs+=("$macro")
done
failed=0
for macro in "${runs[@]}"; do
    log="$outdir/bist_$macro.log"
    args=(+test=bist +period_ns=$PERIOD_NS)
    if [ "$macro" != none ]; then
        args+=(+fault_macro=$macro +fault_bit=${FAULT_BIT[$macro]} +fault_cycle=$FAULT_CYCLE)
    fi
    echo "${args[*]}" > "$outdir/bist_$macro.args"
    start=$(date +%s)
    tools/sim_bist.sh "$files" "$log" "${args[@]}"
    status=$?
    verdict=FAIL
    if [ "$status" -eq 0 ] && [ "$(grep -v '^\s*$' "$log" | tail -n 1)" = "BENCH PASS" ] \
            && ! grep -q 'BENCH FAIL' "$log"; then
        verdict=PASS
    else
        failed=$((failed + 1))
    fi
    printf 'bist_sweep: %-8s %-4s %4d s  %s\n' "$macro" "$verdict" $(( $(date +%s) - start )) "${args[*]:2}"
done

echo "bist_sweep: ${#runs[@]} runs, $failed failed, logs in $outdir"
[ "$failed" -eq 0 ]
