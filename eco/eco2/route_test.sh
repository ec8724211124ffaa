#!/usr/bin/env bash
# ============================================================================
# route_test.sh : held-wiring route and splice on the derivative's block
# ============================================================================
# Usage: eco/eco2/route_test.sh [routed DEF], the derivative's final DEF by default
set -uo pipefail

cd "$(dirname "$0")/../.."

source_def="${1:-build/ccpe_txn32/final/ccpe.def}"
outdir=build/eco2-route
platform="${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}"
abstract="${ECO_ABSTRACT:-build/ccpe_txn32/layout/abstract/fakeram7_2048x39.lef}"
cores=4
failed=0

lefs="$platform/lef/asap7_tech_1x_201209.lef"
for flavour in R L SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
done
lefs="$lefs $abstract $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef"

for file in "$source_def" $lefs; do
    if [ ! -f "$file" ]; then
        echo "route-test: $file is missing"
        echo "ECO2 ROUTE TEST FAIL"
        exit 1
    fi
done

# The layout tool's command line as the make flow runs it
pnr="${PNR:-$(make -s --no-print-directory -f tools/tools.mk -f - print-pnr THREADS=$cores <<'EOF'
print-pnr: ; @echo $(PNR)
EOF
)}"

rm -rf "$outdir"
mkdir -p "$outdir"

# The test works on its own copy, since the block may be routed again while
# it runs
base_def="$outdir/base.def"
cp "$source_def" "$base_def"
if [ "$(tail -n 1 "$base_def")" != "END DESIGN" ]; then
    echo "route-test: $source_def is incomplete"
    echo "ECO2 ROUTE TEST FAIL"
    exit 1
fi
echo "route-test: base $source_def, $(grep -m 1 '^COMPONENTS' "$base_def"), $(grep -m 1 '^NETS' "$base_def")"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# The good case takes eight short nets of one 30 um window that are wired on
# M1 to M4 alone, swaps a load between two pairs of them, and strips their
# routing. Of the bad cases, one strips a net to a block pin on M5, one
# strips a net and gives its old wiring to a neighbour, which then shorts its
# pins, and leaves a second net with one pin, and one names a net that is not
# in the design.
python3 - "$base_def" "$outdir" $lefs <<'EOF' || { echo "ECO2 ROUTE TEST FAIL"; exit 1; }
import collections
import re
import sys

base, outdir, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

directions = {}
for lef in lefs:
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[(macro, pin)] = words[1]

lines = open(base).read().split("\n")
masters = {}
pin_layers = {}
nets = {}
section = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
        section = words[0]
        continue
    if words[:1] == ["END"]:
        section = None
        continue
    if section == "COMPONENTS" and words[:1] == ["-"]:
        masters[words[1]] = words[2]
    elif section == "PINS" and words[:1] == ["-"]:
        pin_name = words[1]
    elif section == "PINS" and "LAYER" in words:
        pin_layers[pin_name] = words[words.index("LAYER") + 1]
    elif section == "NETS":
        if words[:1] == ["-"]:
            start = index
        if line.rstrip().endswith(";"):
            nets[lines[start].split()[1]] = (start, index)

def parts(name):
    first, last = nets[name]
    text = "\n".join(lines[first:last + 1])
    head, _, route = text.partition("\n      + ROUTED")
    connections = re.findall(r"\( (\S+) (\S+) \)", head)
    return head, route, connections

def wire_box(route):
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", route)]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)

def low_layers(route):
    layers = set(re.findall(r"\b(M\d)\b", route))
    vias = set(re.findall(r"\b(VIA\d\d)\b", route))
    return layers <= {"M1", "M2", "M3", "M4"} and vias <= {"VIA12", "VIA23", "VIA34"}

# $2 nets stripped of routing and given new heads, $3 routing lines added to
# other nets
def write_case(case, names, heads, additions={}):
    out = []
    replaced = {nets[name][0]: name for name in names}
    index = 0
    while index < len(lines):
        if index in replaced:
            name = replaced[index]
            out.append(heads.get(name, parts(name)[0]).rstrip() + " ;")
            index = nets[name][1] + 1
            continue
        out.append(lines[index])
        for name, extra in additions.items():
            if index == nets[name][1]:
                out[-1] = out[-1].rstrip()[:-2]
                out.extend(extra)
                out[-1] += " ;"
        index += 1
    with open(f"{outdir}/{case}.def", "w") as handle:
        handle.write("\n".join(out))
    with open(f"{outdir}/{case}_nets.txt", "w") as handle:
        handle.write("\n".join(names) + "\n")

# Short local signal nets
candidates = []
for name in nets:
    head, route, connections = parts(name)
    if "USE SIGNAL" not in head or "NONDEFAULTRULE" in head or not route:
        continue
    if not 3 <= len(connections) <= 4 or any(inst == "PIN" for inst, _ in connections):
        continue
    if not low_layers(route):
        continue
    x0, y0, x1, y1 = wire_box(route)
    if x1 - x0 > 8000 or y1 - y0 > 8000:
        continue
    candidates.append((name, (x0 + x1) // 2, (y0 + y1) // 2))

# Eight of the densest 30 um window, in name order
windows = collections.Counter((x // 30000, y // 30000) for _, x, y in candidates)
window = windows.most_common(1)[0][0]
chosen = sorted(name for name, x, y in candidates if (x // 30000, y // 30000) == window)[:8]
print("route-test: window x %d to %d um, y %d to %d um, nets %s" %
      (window[0] * 30, window[0] * 30 + 30, window[1] * 30, window[1] * 30 + 30, " ".join(chosen)))

def loads(name):
    return [(inst, pin) for inst, pin in parts(name)[2] if directions.get((masters[inst], pin)) == "INPUT"]

# Each of two pairs of nets swaps its first load
heads = {name: parts(name)[0] for name in chosen}
for first, second in ((chosen[0], chosen[1]), (chosen[2], chosen[3])):
    load_a, load_b = loads(first)[0], loads(second)[0]
    heads[first] = heads[first].replace("( %s %s )" % load_a, "( %s %s )" % load_b, 1)
    heads[second] = heads[second].replace("( %s %s )" % load_b, "( %s %s )" % load_a, 1)
    print("route-test: swapped loads %s %s of %s and %s %s of %s" % (load_a + (first,) + load_b + (second,)))
write_case("patched", chosen, heads)

# A short net to a block pin on M5
for name in sorted(nets):
    head, route, connections = parts(name)
    pins = [pin for inst, pin in connections if inst == "PIN"]
    if len(connections) == 2 and len(pins) == 1 and pin_layers.get(pins[0]) == "M5" and route:
        x0, y0, x1, y1 = wire_box(route)
        if x1 - x0 < 5000 and y1 - y0 < 5000:
            write_case("high", [name], {})
            print("route-test: high case, net %s to an M5 pin" % name)
            break
else:
    sys.exit("route-test: no short net to an M5 pin")

# The next routed net after the stripped one takes over its old wiring
victim = chosen[4]
holder = next(name for name in sorted(nets, key=lambda name: nets[name][0])
              if nets[name][0] > nets[victim][0] and name not in chosen and parts(name)[1])
extra = lines[nets[victim][0] + 1:nets[victim][1] + 1]
extra[0] = extra[0].replace("+ ROUTED", "NEW", 1)
extra[-1] = extra[-1].rstrip()[:-2]
lone = chosen[5]
lone_head = parts(lone)[0]
lone_head = lone_head[:lone_head.index(")") + 1] + " + USE SIGNAL"
write_case("short", [victim, lone], {lone: lone_head}, {holder: extra})
print("route-test: short case, net %s stripped, its wiring added to %s, net %s left with one pin" %
      (victim, holder, lone))

with open(f"{outdir}/missing_nets.txt", "w") as handle:
    handle.write("\n".join(chosen[:2] + ["eco2_no_such_net"]) + "\n")
with open(f"{outdir}/held_nets.txt", "w") as handle:
    handle.write("\n".join(chosen + [holder]) + "\n")
EOF

# $1 case, $2 patched DEF, $3 net list; the routed DEF is
# $outdir/$1_routed.def and the log $outdir/$1.log
route_case() {
    ECO_LEFS="$lefs" ECO_PATCHED_DEF="$2" ECO_FULL_NETS="$3" \
        ECO_ROUTED_DEF="$outdir/$1_routed.def" NUM_CORES=$cores \
        $pnr eco/eco2/route_nets.tcl > "$outdir/$1.log" 2>&1
}

# $1 case, then the patterns of the faults that must stop it
route_must_fail() {
    local case="$1"
    shift
    route_case "$case" "$outdir/$case.def" "$outdir/${case}_nets.txt"
    local status=$?
    local found=1
    for pattern in "$@"; do
        grep -q -E "$pattern" "$outdir/$case.log" || found=0
    done
    grep -h -E '^(route fault|Error)' "$outdir/$case.log" | head -n 4
    if [ "$status" -ne 0 ] && [ "$found" -eq 1 ] && [ ! -f "$outdir/${case}_routed.def" ]; then
        echo "route-test: $case case failed as it must"
    else
        failed=1
        echo "route-test: $case case was not stopped by its faults (exit $status), log $outdir/$case.log"
    fi
}

# ----------------------------------------------------------------------------
# Good case
# ----------------------------------------------------------------------------
start=$(date +%s%N)
route_case patched "$outdir/patched.def" "$outdir/patched_nets.txt"
status=$?
end=$(date +%s%N)
grep -h -E '^(nets to route|held nets|router violations|routed |route fault|route nets passed)' "$outdir/patched.log"
echo "route-test: route session took $(( (end - start) / 1000000 )) ms"
if [ "$status" -ne 0 ] || ! grep -q '^route nets passed' "$outdir/patched.log"; then
    failed=1
    echo "route-test: good case FAILED (exit $status), log $outdir/patched.log"
    tail -n 20 "$outdir/patched.log"
fi

if python3 eco/eco2/splice_def.py "$outdir/patched.def" "$outdir/patched_routed.def" \
        "$outdir/patched_nets.txt" --out "$outdir/spliced.def"; then
    echo "route-test: splice passed"
else
    failed=1
    echo "route-test: splice FAILED"
fi

# ----------------------------------------------------------------------------
# Spliced against the base
# ----------------------------------------------------------------------------
# Every line outside the changed nets is compared, and every shape on M5 to
# M9 and V4 to V8 is counted in both DEFs. The changed nets must keep to M1
# to M4 and V1 to V3, with the patched connections.
cat > "$outdir/compare.py" <<'EOF'
import collections
import re
import sys

base_path, spliced_path, patched_path, nets_path, tech_lef = sys.argv[1:6]
changed = [name.strip() for name in open(nets_path) if name.strip()]
upper = {f"M{level}" for level in range(5, 10)} | {f"V{level}" for level in range(4, 9)}
lower = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}

# Cut layer of each via of the technology
cuts = {}
via = None
for line in open(tech_lef):
    words = line.split()
    if words[:1] == ["VIA"]:
        via = words[1]
    elif words[:1] == ["LAYER"] and via and re.fullmatch(r"V\d", words[1]):
        cuts[via] = words[1]
    elif words[:1] == ["END"] and via and words[1:2] == [via]:
        via = None

def read(path):
    lines = open(path).read().split("\n")
    spans = {}
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["VIAS"], ["SPECIALNETS"], ["NETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
        elif section and words[:1] == ["-"]:
            start = index
        if section and line.rstrip().endswith(";"):
            spans[(section, lines[start].split()[1])] = (start, index)
    for (section, name), (first, last) in spans.items():
        if section == "VIAS":
            for word in " ".join(lines[first:last + 1]).split():
                if re.fullmatch(r"V\d", word):
                    cuts[name] = word
    return lines, spans

# Pieces of routing as (net, layers, text), one for each ROUTED or NEW
def pieces(lines, spans, section, name):
    first, last = spans[(section, name)]
    text = " ".join(lines[first:last + 1]).replace(";", " ")
    for chunk in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        chunk = chunk.split(" + SHIELD")[0].strip()
        words = chunk.split()
        layers = {words[0]}
        for position, word in enumerate(words[1:], 1):
            if words[position - 1] == ")" and word in cuts:
                layers.add(cuts[word])
        yield layers, " ".join(words)

def connections(lines, spans, name):
    first, last = spans[("NETS", name)]
    head = " ".join(lines[first:last + 1]).split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))

base, base_spans = read(base_path)
spliced, spliced_spans = read(spliced_path)
patched, patched_spans = read(patched_path)
faults = []

def outside(lines, spans):
    skip = set()
    for name in changed:
        first, last = spans[("NETS", name)]
        skip.update(range(first, last + 1))
    return [line for index, line in enumerate(lines) if index not in skip]

base_rest = outside(base, base_spans)
spliced_rest = outside(spliced, spliced_spans)
if base_rest != spliced_rest:
    differ = next(index for index, (a, b) in enumerate(zip(base_rest, spliced_rest)) if a != b)
    faults.append("a line outside the changed nets differs: %r" % spliced_rest[differ])
print("compare: %d lines outside the changed nets, %s" %
      (len(spliced_rest), "identical" if base_rest == spliced_rest else "DIFFERENT"))

def upper_shapes(lines, spans):
    shapes = collections.Counter()
    for section, name in spans:
        if section == "VIAS":
            continue
        for layers, text in pieces(lines, spans, section, name):
            if layers & upper:
                shapes[(name, text)] += 1
    return shapes

base_upper = upper_shapes(base, base_spans)
spliced_upper = upper_shapes(spliced, spliced_spans)
print("compare: shapes on M5 to M9 and V4 to V8: %d in the base, %d spliced, %s" %
      (sum(base_upper.values()), sum(spliced_upper.values()),
       "identical" if base_upper == spliced_upper else "DIFFERENT"))
if base_upper != spliced_upper:
    faults.append("shapes on M5 to M9 or V4 to V8 differ")

for name in changed:
    layers = set()
    count = 0
    length = 0
    for piece_layers, text in pieces(spliced, spliced_spans, "NETS", name):
        layers |= piece_layers
        count += 1
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", text)
        if len(points) == 2 and "*" in points[1]:
            x0, y0 = points[0]
            x1, y1 = [a if b == "*" else b for a, b in zip(points[0], points[1])]
            length += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    same = connections(spliced, spliced_spans, name) == connections(patched, patched_spans, name)
    print("compare: %-12s %3d pieces %6.2f um on %s, connections %s" %
          (name, count, length / 1000.0, " ".join(sorted(layers)), "as patched" if same else "CHANGED"))
    if not count:
        faults.append(f"{name} has no routing")
    if not layers <= lower:
        faults.append(f"{name} uses {' '.join(sorted(layers - lower))}")
    if not same:
        faults.append(f"{name} lost its patched connections")

for fault in faults:
    print("compare fault: " + fault)
sys.exit(1 if faults else 0)
EOF

compare() {
    python3 "$outdir/compare.py" "$base_def" "$1" "$outdir/patched.def" "$outdir/patched_nets.txt" \
        "$platform/lef/asap7_tech_1x_201209.lef"
}

if compare "$outdir/spliced.def"; then
    echo "route-test: spliced DEF against the base passed"
else
    failed=1
    echo "route-test: spliced DEF against the base FAILED"
fi

# Design rules of the whole spliced block
cat > "$outdir/check_drc.tcl" <<'EOF'
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
drt::check_drc -output_file $::env(CHECK_REPORT)
EOF
ECO_LEFS="$lefs" CHECK_DEF="$outdir/spliced.def" CHECK_REPORT="$outdir/spliced_drc.rpt" \
    $pnr "$outdir/check_drc.tcl" > "$outdir/check_drc.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && [ -f "$outdir/spliced_drc.rpt" ]; then
    violations=$(grep -c '^violation type' "$outdir/spliced_drc.rpt")
    echo "route-test: spliced block, $violations violations in the router's rule check"
    [ "$violations" -eq 0 ] || failed=1
else
    failed=1
    echo "route-test: rule check of the spliced block did not run (exit $status), log $outdir/check_drc.log"
fi

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
route_must_fail high 'has wiring on M5'
route_must_fail short 'router violations left' 'is not routed'

route_case missing "$outdir/patched.def" "$outdir/missing_nets.txt"
status=$?
grep -h '^Error' "$outdir/missing.log"
if [ "$status" -ne 0 ] && grep -q 'eco2_no_such_net of .* is not in' "$outdir/missing.log"; then
    echo "route-test: missing net case failed as it must"
else
    failed=1
    echo "route-test: missing net case was not stopped (exit $status), log $outdir/missing.log"
fi

# $1 case, $2 patched DEF, $3 routed DEF, $4 net list, $5 pattern of the fault
splice_must_fail() {
    python3 eco/eco2/splice_def.py "$2" "$3" "$4" --out "$outdir/$1_spliced.def" > "$outdir/$1_splice.log" 2>&1
    status=$?
    cat "$outdir/$1_splice.log"
    if [ "$status" -ne 0 ] && grep -q -E "$5" "$outdir/$1_splice.log" && [ ! -f "$outdir/$1_spliced.def" ]; then
        echo "route-test: splice $1 case failed as it must"
    else
        failed=1
        echo "route-test: splice $1 case was not stopped (exit $status)"
    fi
}

splice_must_fail unrouted "$outdir/patched.def" "$outdir/patched.def" "$outdir/patched_nets.txt" 'has no routing in'
splice_must_fail held "$outdir/patched.def" "$outdir/patched_routed.def" "$outdir/held_nets.txt" 'already has routing in'
moved=$(grep -m 1 -n ' + PLACED ( ' "$outdir/patched_routed.def" | cut -d: -f1)
sed "${moved}s/ + PLACED ( \([0-9]*\) / + PLACED ( 1\1 /" "$outdir/patched_routed.def" > "$outdir/moved_routed.def"
splice_must_fail moved "$outdir/patched.def" "$outdir/moved_routed.def" "$outdir/patched_nets.txt" 'COMPONENTS entry .* differs'

# The comparison must see an M5 wire added to a changed net
net=$(head -n 1 "$outdir/patched_nets.txt")
python3 - "$outdir/spliced.def" "$outdir/raised.def" "$net" <<'EOF'
import sys
source, target, net = sys.argv[1:]
lines = open(source).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.startswith(f"    - {net} "))
end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(";"))
lines.insert(end, "      NEW M5 ( 100008 40008 ) ( 101008 * )")
open(target, "w").write("\n".join(lines))
EOF
if compare "$outdir/raised.def" > "$outdir/raised_compare.log"; then
    failed=1
    echo "route-test: comparison passed a changed net with an M5 wire"
else
    grep '^compare fault' "$outdir/raised_compare.log"
    echo "route-test: comparison of a changed net with an M5 wire failed as it must"
fi

rm -f "$outdir/moved_routed.def" "$outdir/raised.def" "$outdir/high.def" "$outdir/short.def" "$base_def"
if [ "$failed" -eq 0 ]; then
    echo "ECO2 ROUTE TEST PASS"
else
    echo "ECO2 ROUTE TEST FAIL"
fi
exit "$failed"
