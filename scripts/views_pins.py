# ============================================================================
# views_pins.py : pin tables of the routed block by edge
# ============================================================================

import argparse
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--doc", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--level", help="level whose own tables these are, for a document with several")
args = parser.parse_args()

BEGIN = ".. pin tables from scripts/views_pins.py"
END = ".. end of pin tables"
if args.level:
    BEGIN = f".. pin tables of {args.level} from scripts/views_pins.py"
    END = f".. end of pin tables of {args.level}"

# ----------------------------------------------------------------------------
# Placed pins
# ----------------------------------------------------------------------------
text = open(args.def_file).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
width, height = [int(value) for value in re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M).groups()]
pins_text = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
del text

edges = {"north": [], "south": [], "west": [], "east": []}
for block in re.split(r"\n\s*- ", "\n" + pins_text)[1:]:
    name = block.split()[0]
    if re.search(r"\+ USE (POWER|GROUND)", block):
        continue
    layer, x1, y1, x2, y2 = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block).groups()
    x, y = [int(value) for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block).groups()]
    x += (int(x1) + int(x2)) // 2
    y += (int(y1) + int(y2)) // 2
    size = (int(x2) - int(x1), int(y2) - int(y1))
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    port, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    if abs(y - height) <= max(size):
        edge, position = "north", x
    elif abs(y) <= max(size):
        edge, position = "south", x
    elif abs(x) <= max(size):
        edge, position = "west", y
    else:
        edge, position = "east", y
    edges[edge].append((position, port, bit, layer, size))

# ----------------------------------------------------------------------------
# Order against the pin order file
# ----------------------------------------------------------------------------
planned = {"north": [], "south": [], "west": [], "east": []}
for line in open(args.order):
    fields = line.split("#")[0].split()
    if fields:
        planned[fields[0]].append(fields[1])

faults = []
tables = {}
for edge, pins in edges.items():
    pins.sort()
    groups = []
    for position, port, bit, layer, size in pins:
        if groups and groups[-1]["port"] == port:
            group = groups[-1]
        else:
            group = {"port": port, "bits": [], "positions": [], "layers": set(), "sizes": set()}
            groups.append(group)
        group["bits"].append(bit)
        group["positions"].append(position)
        group["layers"].add(layer)
        group["sizes"].add(size)
    placed = [group["port"] for group in groups]
    if placed != planned[edge]:
        faults.append(f"{edge} edge: placed {' '.join(placed)}, planned {' '.join(planned[edge])}")
    for group in groups:
        bits = group["bits"]
        if bits[0] is not None and bits != sorted(bits):
            faults.append(f"{group['port']}: bits do not ascend along the {edge} edge")
        if len(group["layers"]) != 1:
            faults.append(f"{group['port']}: pins on {' and '.join(sorted(group['layers']))}")
    tables[edge] = groups

for line in faults:
    print("FAIL", line)
if faults:
    sys.exit(1)

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
directions = {"north": "from west to east, with the x", "south": "from west to east, with the x",
              "west": "from south to north, with the y"}
lines = [BEGIN, ""]
for edge in ("north", "south", "west"):
    groups = tables[edge]
    rows = []
    for order, group in enumerate(groups, 1):
        bits = group["bits"]
        label = f"{group['port']}[{bits[0]}:{bits[-1]}]" if bits[0] is not None else group["port"]
        first = group["positions"][0] / dbu
        last = group["positions"][-1] / dbu
        span = f"{first:.3f}" if len(bits) == 1 else f"{first:.3f} to {last:.3f}"
        rows.append((str(order), f"``{label}``", str(len(bits)), next(iter(group["layers"])), span))
    header = ("Order", "Port", "Pins", "Layer", "Centre (um)")
    sizes = sorted({size for group in groups for size in group["sizes"]})
    shapes = " and ".join(f"{size[0] / dbu:.3f} x {size[1] / dbu:.3f} um" for size in sizes)
    count = sum(len(group["bits"]) for group in groups)
    lines.append(textwrap.fill(f"The {count} {edge} pins of {args.run} are listed below in placed order "
                               f"{directions[edge]} of each pin centre. Every pin shape is {shapes}.", 78))
    lines.append("")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * size for size in widths)
    lines.append(rule)
    lines.append("  ".join(cell.ljust(size) for cell, size in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
lines.append(END)

document = open(args.doc).read()
start = document.find(BEGIN)
stop = document.find(END)
if start < 0 or stop < start:
    print(f"FAIL {args.doc} has no pin table markers")
    sys.exit(1)
document = document[:start] + "\n".join(lines) + document[stop + len(END):]
open(args.doc, "w").write(document)
print(f"views pins: {sum(len(pins) for pins in edges.values())} pins in the order of {args.order}, "
      f"tables written to {args.doc}")
