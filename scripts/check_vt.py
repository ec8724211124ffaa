#!/usr/bin/env python3
# ============================================================================
# check_vt.py : threshold flavour share of a netlist or DEF
# ============================================================================
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PERCENT = 25.0

CELL_NAME = r"(\w+)_ASAP7_75t_(R|L|SL|SRAM)"
VERILOG_CELL = re.compile(r"^\s*" + CELL_NAME + r"\s+\\?\S+\s*\(", re.MULTILINE)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+" + CELL_NAME + r"\b", re.MULTILINE)
COMPONENTS = re.compile(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", re.MULTILINE | re.DOTALL)

# Fill, decap and tap cells carry no logic and come in one flavour, so
# they would only dilute the share. They are listed apart.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

FLAVOURS = [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


def count_cells(path):
    text = read_text(path)
    section = COMPONENTS.search(text)
    if section:
        kind = "DEF"
        cells = DEF_CELL.findall(section.group(1))
    else:
        kind = "netlist"
        cells = VERILOG_CELL.findall(text)
    flavours = Counter()
    physical = 0
    for base, flavour in cells:
        if PHYSICAL.match(base):
            physical += 1
        else:
            flavours[flavour] += 1
    return kind, flavours, physical


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and hold SLVT to its limit.")
    parser.add_argument("design", type=Path, help="Verilog netlist or DEF, optionally gzipped")
    args = parser.parse_args()

    if not args.design.is_file():
        print(f"check_vt: no file {args.design}")
        print("VT FAIL")
        return 1
    kind, flavours, physical = count_cells(args.design)
    total = sum(flavours.values())
    if total == 0:
        print(f"check_vt: no ASAP7 cells found in {args.design}")
        print("VT FAIL")
        return 1

    # Share by flavour
    print(f"check_vt: {args.design} ({kind})")
    print(f"    {'Flavour':<8}{'Cells':>10}{'Share':>10}")
    for suffix, name in FLAVOURS:
        print(f"    {name:<8}{flavours[suffix]:>10}{100.0 * flavours[suffix] / total:>9.2f}%")
    print(f"    {'Total':<8}{total:>10}")
    print(f"    fill, decap and tap cells not counted: {physical}")

    slvt = 100.0 * flavours["SL"] / total
    if slvt > SLVT_LIMIT_PERCENT:
        print(f"check_vt: SLVT {slvt:.2f}% of cells exceeds {SLVT_LIMIT_PERCENT:.0f}%")
        print("VT FAIL")
        return 1
    print(f"check_vt: SLVT {slvt:.2f}% of cells, limit {SLVT_LIMIT_PERCENT:.0f}%")
    print("VT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
