#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : prove a ccpe netlist equal to the RTL
# ============================================================================
set -euo pipefail

usage="usage: tools/equivalence.sh NETLIST STAGES_DIR|- WORK_DIR"
netlist=${1:?$usage}
stages=${2:?$usage}
work=${3:?$usage}

# EQUIV_GOLDEN names a netlist to compare with in place of the RTL. A
# functional ECO is proved in two steps, the patched RTL against its own
# synthesis with that synthesis's hints, then that netlist against the ECO
# netlist with none: the grade's netlist with the ECO cells matches neither
# synthesis's hints, and with them the 850 MHz level found no relation in
# 1800 s.
golden=${EQUIV_GOLDEN:-}

: "${DESIGN_NAME:?}" "${RTL_FILE_LIST:?}" "${TXN_ENTRIES:?}" "${CLOCK_PORT:?}"
: "${SLOW_CELL_LIBS:?}" "${MACRO_LIBS:?}" "${THREADS:?}"
scan_outputs=${SCAN_OUTPUTS:-scan_out}
scan_enable=${SCAN_ENABLE:-scan_en}
budget_s=${EQUIV_BUDGET_S:-1800}

# EQUIV_RESET names the reset for the relation search ('rst_n: 0'), held for
# EQUIV_RESET_CYCLES ticks, as the reset tree needs several to reach every
# unit.

# ----------------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libraries=()
for lib in $SLOW_CELL_LIBS $MACRO_LIBS; do
    libraries+=(--lib "$lib")
done

# ----------------------------------------------------------------------------
# Reference without the scan outputs
# ----------------------------------------------------------------------------
remove_ports=()
for port in $scan_outputs; do
    remove_ports+=(--remove-port "$port")
done

gatesyn ref --top "$DESIGN_NAME" "${libraries[@]}" -G "TXN_ENTRIES=$TXN_ENTRIES" \
    "${remove_ports[@]}" --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$RTL_FILE_LIST"

# ----------------------------------------------------------------------------
# Netlist copy without scan outputs and physical-only cells
# ----------------------------------------------------------------------------
# The scan output ports become internal wires, so the chain ends stay
# connected but are no longer compared. Tap, fill and decap cells have no
# function and no Liberty view.
strip_netlist() {
python3 - "$1" "$2" "$DESIGN_NAME" $scan_outputs <<'EOF'
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
if not start:
    sys.exit("no module %s in %s" % (top, source))
end = text.index(";", start.end())
header = text[start.end():end]
for port in ports:
    header, count = re.subn(r"(\(\s*|,\s*)\\?%s\s*(?=[,)])" % re.escape(port),
                            lambda match: match.group(1), header)
    if not count:
        sys.exit("no port %s in module %s" % (port, top))
header = re.sub(r"\(\s*,", "(", re.sub(r",\s*,", ",", re.sub(r",\s*\)", ")", header)))
body = text[end:]
for port in ports:
    body, count = re.subn(r"\boutput(\s*(\[[^\]]*\])?\s*\\?%s\s*;)" % re.escape(port),
                          r"wire\1", body)
    if not count:
        sys.exit("no output declaration of %s" % port)
body = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*\n", "",
              body, flags=re.MULTILINE)
open(target, "w").write(text[:start.end()] + header + body)
EOF
}

strip_netlist "$netlist" "$work/in/netlist.v"
golden_file=in/ref.v
if [ -n "$golden" ]; then
    strip_netlist "$golden" "$work/in/golden.v"
    golden_file=in/golden.v
fi
if [ "$stages" != - ]; then
    cp -r "$stages" "$work/in/stages"
fi

# Where the RTL leaves a value open (x, a read past an end, full_case), the
# reference holds x there and synthesis chose a value, so such an x must let
# any value pass.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equivalence.sh: the RTL leaves values open, so the job takes golden_x: dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
{
    echo "input_paths:"
    echo "  - ['$golden_file', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_NAME'"
    echo "verilog_design2_top: '$DESIGN_NAME'"
    echo "liberty_files: [$(printf "'%s', " $SLOW_CELL_LIBS $MACRO_LIBS | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['$CLOCK_PORT']"
    echo "constants: {$scan_enable: 0}"
    if [ -n "${EQUIV_RESET:-}" ]; then
        echo "reset: {$EQUIV_RESET}"
        echo "reset_cycles: ${EQUIV_RESET_CYCLES:-8}"
    fi
    if [ "$stages" != - ]; then
        echo "hints: ['in/stages']"
    fi
    echo "threads: $THREADS"
    echo "budget_wall_s: $budget_s"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 is a proof. A real difference can also end as 2 (no answer).
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
    echo "eqcheck: no proof of equivalence (exit $status), see $work/eqcheck.log" >&2
    exit 1
fi
echo "eqcheck: $netlist is equivalent to ${golden:-the RTL}"
