#!/usr/bin/env python3
# ============================================================================
# hold_pads.py : hold pads and repair buffers of a placed block
# ============================================================================
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rst_table import table  # noqa: E402

COMPONENTS = re.compile(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", re.MULTILINE | re.DOTALL)
NETS = re.compile(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", re.MULTILINE | re.DOTALL)
PINS = re.compile(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", re.MULTILINE | re.DOTALL)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.MULTILINE)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PORT = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", re.MULTILINE | re.DOTALL)

# Instance name prefixes of the cells that the layout tools add
HOLD_PAD = re.compile(r"^hold\d+$")
REBUFFER = re.compile(r"^rebuffer\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts)")
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")

STRUCTURAL_KINDS = ["logic", "flops", "clock gates", "clock tree", "hold pads", "rebuffers",
                    "port buffers", "other repair buffers", "taps", "macros"]
END_KINDS = ["SI only", "D only", "logic", "macro", "SI and logic", "SI and D", "port", "other mix", "nothing"]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Pin directions and sizes of every master in the LEF files."""
    directions = {}
    sizes = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[(master, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions, sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    text = Path(path).read_text(errors="replace")
    components = COMPONENTS.search(text)
    nets = NETS.search(text)
    if not components or not nets:
        sys.exit(f"hold_pads: {path} holds no COMPONENTS or NETS section")
    masters = dict(COMPONENT.findall(components.group(1)))
    ports = {}
    pins = PINS.search(text)
    if pins:
        for statement in pins.group(1).split(";"):
            found = PORT.search(statement)
            if found:
                ports[found.group(1)] = found.group(2)
    connections = []
    for statement in nets.group(1).split("\n    - ")[1:]:
        head = statement.split("+", 1)[0]
        name = head.split(None, 1)[0]
        connections.append((name, CONNECTION.findall(head)))
    return masters, ports, connections


def instance_names(path):
    text = Path(path).read_text(errors="replace")
    components = COMPONENTS.search(text)
    if not components:
        sys.exit(f"hold_pads: {path} holds no COMPONENTS section")
    return {name for name, _ in COMPONENT.findall(components.group(1))}


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def structural_kind(name, master, macros):
    if master in macros:
        return "macros"
    if TAP.match(master):
        return "taps"
    if PHYSICAL.match(master):
        return None
    if HOLD_PAD.match(name):
        return "hold pads"
    if REBUFFER.match(name):
        return "rebuffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if master.startswith("ICG"):
        return "clock gates"
    if FLOP.match(master):
        return "flops"
    if re.match(r"^(split|wire|max_length|load_slew|gain|rebuffer|place|repair)\d*", name) and master.startswith("BUF"):
        return "other repair buffers"
    return "logic"


def end_kind(ends):
    kinds = set(ends)
    if not kinds:
        return "nothing"
    if kinds == {"SI"}:
        return "SI only"
    if kinds == {"D"}:
        return "D only"
    if kinds == {"macro"}:
        return "macro"
    if kinds == {"port"}:
        return "port"
    if kinds <= {"logic"}:
        return "logic"
    if kinds == {"SI", "logic"}:
        return "SI and logic"
    if kinds == {"SI", "D"}:
        return "SI and D"
    return "other mix"


def main():
    parser = argparse.ArgumentParser(description="Count hold pads by endpoint kind and stage, and cells by kind.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="stage DEF in flow order; a cell is credited to the first stage that holds it")
    parser.add_argument("--max-pads", type=int, help="fail above this many hold pads")
    parser.add_argument("--max-scan-pads", type=int, help="fail above this many hold pads that end only on scan inputs")
    parser.add_argument("--json", help="write the counts here")
    parser.add_argument("--rst", help="write the tables here")
    args = parser.parse_args()

    directions, sizes = read_lef(args.lef)
    masters, ports, connections = read_def(args.def_file)
    macros = {master for master in set(masters.values()) if master.startswith("fake")}
    missing = sorted({master for master in masters.values() if master not in sizes})
    if missing:
        sys.exit(f"hold_pads: no LEF for {', '.join(missing[:5])}")

    # Driver and loads of every net
    loads_of = {}
    driver_net = {}
    for net, pins in connections:
        loads = []
        for instance, pin in pins:
            if instance == "PIN":
                if ports.get(pin) == "OUTPUT":
                    loads.append(("PIN", pin))
                continue
            direction = directions.get((masters[instance], pin))
            if direction is None:
                sys.exit(f"hold_pads: no direction for {masters[instance]} pin {pin}")
            if direction == "OUTPUT":
                driver_net[instance] = net
            else:
                loads.append((instance, pin))
        loads_of[net] = loads

    # Ends of a buffer chain of one prefix
    def ends(start, prefix):
        found = []
        seen = set()
        pending = [start]
        while pending:
            instance = pending.pop()
            if instance in seen:
                continue
            seen.add(instance)
            net = driver_net.get(instance)
            for load, pin in loads_of.get(net, []):
                if load == "PIN":
                    found.append("port")
                elif prefix.match(load):
                    pending.append(load)
                elif masters[load] in macros:
                    found.append("macro")
                elif FLOP.match(masters[load]) and pin == "SI":
                    found.append("SI")
                elif FLOP.match(masters[load]) and pin == "D":
                    found.append("D")
                else:
                    found.append("logic")
        return found

    # Stage of each added cell
    stage_of = {}
    stage_names = []
    for entry in args.stage:
        name, _, path = entry.partition("=")
        stage_names.append(name)
        for instance in instance_names(path):
            stage_of.setdefault(instance, name)

    counts = Counter()
    areas = Counter()
    for instance, master in masters.items():
        kind = structural_kind(instance, master, macros)
        if kind:
            counts[kind] += 1
            areas[kind] += sizes[master]

    pads = defaultdict(Counter)
    pad_masters = Counter()
    rebuffers = defaultdict(Counter)
    for instance, master in masters.items():
        if HOLD_PAD.match(instance):
            pads[end_kind(ends(instance, HOLD_PAD))][stage_of.get(instance, "final")] += 1
            pad_masters[master] += 1
        elif REBUFFER.match(instance):
            rebuffers[end_kind(ends(instance, REBUFFER))][stage_of.get(instance, "final")] += 1

    placed = sum(counts[kind] for kind in STRUCTURAL_KINDS if kind != "macros")
    cell_area = sum(areas[kind] for kind in STRUCTURAL_KINDS if kind != "macros")
    summary = {
        "def": args.def_file,
        "placed_cells": placed,
        "standard_cell_area_um2": round(cell_area, 1),
        "cells": {kind: counts[kind] for kind in STRUCTURAL_KINDS},
        "area_um2": {kind: round(areas[kind], 1) for kind in STRUCTURAL_KINDS},
        "hold_pads": {kind: dict(pads[kind]) for kind in END_KINDS if pads[kind]},
        "hold_pads_total": sum(sum(c.values()) for c in pads.values()),
        "hold_pads_scan_only": sum(pads["SI only"].values()),
        "hold_pad_masters": dict(pad_masters.most_common()),
        "rebuffers": {kind: dict(rebuffers[kind]) for kind in END_KINDS if rebuffers[kind]},
        "rebuffers_total": sum(sum(c.values()) for c in rebuffers.values()),
    }

    stages = stage_names + (["final"] if any("final" in c for c in list(pads.values()) + list(rebuffers.values())) else [])
    lines = []
    lines.append("Cells by kind (fillers and decaps left out):")
    lines.append("")
    rows = [[kind, f"{counts[kind]:,}", f"{areas[kind]:,.1f}"] for kind in STRUCTURAL_KINDS]
    rows.append(["placed standard cells", f"{placed:,}", f"{cell_area:,.1f}"])
    lines.append(table(["Kind", "Cells", "Area (um2)"], rows))
    for title, groups in (("Hold pads", pads), ("Rebuffers", rebuffers)):
        lines.append("")
        lines.append(f"{title} by the pins where their chain ends, and by the stage that added them:")
        lines.append("")
        rows = []
        for kind in END_KINDS:
            if groups[kind]:
                rows.append([kind] + [f"{groups[kind][stage]:,}" for stage in stages] + [f"{sum(groups[kind].values()):,}"])
        rows.append(["all"] + [f"{sum(groups[k][stage] for k in END_KINDS):,}" for stage in stages]
                    + [f"{sum(sum(c.values()) for c in groups.values()):,}"])
        lines.append(table(["Ends on"] + stages + ["All"], rows))
    text = "\n".join(lines) + "\n"
    print(text)
    if args.rst:
        Path(args.rst).write_text(text)
    if args.json:
        Path(args.json).write_text(json.dumps(summary, indent=2) + "\n")

    failures = []
    for name, limit, figure in (("hold pads", args.max_pads, summary["hold_pads_total"]),
                                ("hold pads on scan inputs alone", args.max_scan_pads, summary["hold_pads_scan_only"])):
        if limit is None:
            continue
        verdict = "PASS" if figure <= limit else "FAIL"
        print(f"{verdict} {name}: {figure:,} against at most {limit:,}")
        if figure > limit:
            failures.append(name)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
