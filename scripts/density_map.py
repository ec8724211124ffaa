#!/usr/bin/env python3
# ==============================================================================
# density_map.py : placed cell density of a layout against a reference
# ==============================================================================

import argparse
import os
import re
import struct
import sys
import zlib

from layout_picture import master_sizes, placed_boxes

MACRO_AREA_UM2 = 50.0
DIEAREA = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


# ------------------------------------------------------------------------------
# Binning
# ------------------------------------------------------------------------------
def overlap(a1, a2, b1, b2):
    return max(0.0, min(a2, b2) - max(a1, b1))


class Density:
    """Cell area and free area in square bins, and cell area in stretches of x."""

    def __init__(self, def_path, sizes, bin_um, stretch_um, group):
        with open(def_path) as design:
            text = design.read(200000)
        units = float(UNITS.search(text).group(1))
        x1, y1, x2, y2 = (float(value) / units for value in DIEAREA.search(text).groups())
        self.width, self.height = x2 - x1, y2 - y1
        self.bin_um = bin_um
        self.columns = int(self.width // bin_um) + 1
        self.rows = int(self.height // bin_um) + 1
        self.cells = [[0.0] * self.columns for _ in range(self.rows)]
        self.blocked = [[0.0] * self.columns for _ in range(self.rows)]
        self.stretch_um = stretch_um
        self.stretches = int(self.width // stretch_um) + 1
        self.stretch_cells = [0.0] * self.stretches
        self.stretch_group = [0] * self.stretches
        self.stretch_group_area = [0.0] * self.stretches
        self.cell_area = 0.0
        self.group_area = 0.0
        self.group_count = 0
        unknown = set()

        for name, master, box in placed_boxes(def_path, sizes):
            if master not in sizes:
                unknown.add(master)
                continue
            area = box.width() * box.height()
            macro = area > MACRO_AREA_UM2
            if not macro and master.startswith("TAPCELL"):
                continue
            self.spread(box, self.blocked if macro else self.cells)
            if macro:
                continue
            self.cell_area += area
            centre = (box.left + box.right) / 2
            stretch = min(self.stretches - 1, max(0, int(centre // stretch_um)))
            self.stretch_cells[stretch] += area
            if group and group.match(name):
                self.group_area += area
                self.group_count += 1
                self.stretch_group[stretch] += 1
                self.stretch_group_area[stretch] += area
        if unknown:
            sys.exit(f"density_map: no LEF size for {', '.join(sorted(unknown))}")

    def spread(self, box, grid):
        size = self.bin_um
        for row in range(max(0, int(box.bottom // size)), min(self.rows, int(box.top // size) + 1)):
            dy = overlap(box.bottom, box.top, row * size, (row + 1) * size)
            for column in range(max(0, int(box.left // size)), min(self.columns, int(box.right // size) + 1)):
                grid[row][column] += dy * overlap(box.left, box.right, column * size, (column + 1) * size)

    def density(self, row, column):
        size = self.bin_um
        bin_area = min(size, self.width - column * size) * min(size, self.height - row * size)
        free = bin_area - self.blocked[row][column]
        if free < 0.25 * bin_area:
            return None
        return self.cells[row][column] / free


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# White at no cells, dark red at the placement density limit and above, grey
# under macros
def colour(value, limit):
    if value is None:
        return (40, 48, 96)
    level = min(1.0, value / limit)
    return (255 - int(80 * level), int(255 * (1 - level)), int(255 * (1 - level)))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def draw(maps, path, scale, limit, die_width):
    """One band a layout, north up, at scale pixels per bin, on a common width."""
    columns = max(int(die_width // maps[0].bin_um) + 1, *(m.columns for m in maps))
    gap = 4
    pixels = []
    for index, density in enumerate(maps):
        if index:
            pixels.extend([[(255, 255, 255)] * (columns * scale)] * gap)
        for row in reversed(range(density.rows)):
            line = []
            for column in range(columns):
                value = density.density(row, column) if column < density.columns else None
                if column >= density.columns:
                    line.extend([(255, 255, 255)] * scale)
                else:
                    line.extend([colour(value, limit)] * scale)
            pixels.extend([line] * scale)
    write_png(path, pixels, columns * scale, len(pixels))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Cell density of a placed DEF, and its cell area by stretch of x "
                                                 "against a reference placement.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--reference", help="placed DEF to compare with")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--bin", type=float, default=4.32, help="bin size in um")
    parser.add_argument("--stretch", type=float, default=40.0, help="width of a stretch of x in um")
    parser.add_argument("--group", default=r"^u_txn\.", help="regular expression of cell names counted apart")
    parser.add_argument("--limit", type=float, default=0.62, help="density drawn darkest")
    parser.add_argument("--png", help="picture of the layout's density, over the reference's if given")
    args = parser.parse_args()

    for path in [args.def_file] + ([args.reference] if args.reference else []) + args.lef:
        if not os.path.exists(path):
            sys.exit(f"density_map: no {path}")
    sizes = master_sizes(args.lef)
    group = re.compile(args.group) if args.group else None
    layout = Density(args.def_file, sizes, args.bin, args.stretch, group)
    maps = [layout]
    reference = None
    if args.reference:
        reference = Density(args.reference, sizes, args.bin, args.stretch, group)
        maps.append(reference)

    print(f"layout     {args.def_file}: {layout.width:.2f} x {layout.height:.2f} um, "
          f"cells {layout.cell_area:.1f} um2, group {layout.group_count} cells {layout.group_area:.1f} um2")
    if reference:
        print(f"reference  {args.reference}: {reference.width:.2f} x {reference.height:.2f} um, "
              f"cells {reference.cell_area:.1f} um2, group {reference.group_count} cells {reference.group_area:.1f} um2")
        print(f"added      cells {layout.cell_area - reference.cell_area:+.1f} um2, "
              f"group {layout.group_count - reference.group_count:+d} cells "
              f"{layout.group_area - reference.group_area:+.1f} um2")

    print(f"{'stretch (um)':>14}  {'cells (um2)':>11}  {'reference':>9}  {'added':>8}  "
          f"{'group':>6}  {'reference':>9}  {'added':>6}")
    for index in range(max(layout.stretches, reference.stretches if reference else 0)):
        low, high = index * args.stretch, (index + 1) * args.stretch
        cells = layout.stretch_cells[index] if index < layout.stretches else 0.0
        members = layout.stretch_group[index] if index < layout.stretches else 0
        if reference:
            before = reference.stretch_cells[index] if index < reference.stretches else 0.0
            before_members = reference.stretch_group[index] if index < reference.stretches else 0
            print(f"{low:6.0f} - {high:5.0f}  {cells:11.1f}  {before:9.1f}  {cells - before:+8.1f}  "
                  f"{members:6d}  {before_members:9d}  {members - before_members:+6d}")
        else:
            print(f"{low:6.0f} - {high:5.0f}  {cells:11.1f}  {'':9}  {'':8}  {members:6d}")

    if args.png:
        draw(maps, args.png, 6, args.limit, max(m.width for m in maps))
        print(f"density_map: {args.png}, {'layout over reference' if reference else 'layout'}, "
              f"bins of {args.bin} um, darkest at {args.limit:.2f}")


if __name__ == "__main__":
    main()
