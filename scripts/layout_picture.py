#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py : PNG of a placed or routed layout
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_AREA_UM2 = 50.0
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
MACRO_SIZE = re.compile(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M | re.S)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M | re.S)
MARKER = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")

# layer, fill, frame, dither pattern, on top of what is listed before
STYLES = [
    ("CELLS",      0xb0b0b0, 0x909090, 0),
    ("M2",         0x4060c0, 0x4060c0, 1),
    ("M3",         0x40a040, 0x40a040, 1),
    ("M4",         0xc08040, 0xc08040, 1),
    ("M5",         0x8040c0, 0x8040c0, 1),
    ("M6",         0x40a0a0, 0x40a0a0, 1),
    ("M7",         0xa0a040, 0xa0a040, 1),
    ("M8",         0xc0c0ff, 0x8080ff, 1),
    ("M9",         0xffc0c0, 0xff8080, 1),
    ("MACROS",     0x203060, 0x101830, 0),
    ("PINS",       0xff2020, 0xff2020, 0),
    ("CONGESTION", 0xff0000, 0xff0000, 0),
    ("MARKED",     0xffd000, 0xe07000, 0),
    ("ACCENT",     0xe00000, 0x800000, 0),
]

# A marked cell is a few sites wide, so it is drawn with this margin
MARK_MARGIN_UM = 2.0


def read_layout(def_path, lef_paths):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def master_sizes(lef_paths):
    """Width and height in um of every LEF macro."""
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in MACRO_SIZE.findall(text):
            sizes[name] = (float(width), float(height))
    return sizes


def placed_boxes(def_path, sizes):
    """Yield (name, master, box in um) for every placed component of the DEF."""
    with open(def_path) as design:
        text = design.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in COMPONENT.findall(section):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        yield name, master, db.DBox(x, y, x + width, y + height)


def flatten_layers(layout, boxes, routed, grid, markers, marked, accent=None):
    """Draw cells, macros, wires, pins and markers on layers of the top cell."""
    top = layout.top_cell()
    target = {name: layout.layer(db.LayerInfo(name)) for name, *_ in STYLES}

    for name, master, box in boxes:
        kind = "MACROS" if box.width() * box.height() > MACRO_AREA_UM2 else "CELLS"
        top.shapes(target[kind]).insert(box)
        if accent and accent.match(name):
            top.shapes(target["ACCENT"]).insert(box.enlarged(MARK_MARGIN_UM, MARK_MARGIN_UM))
        elif marked and marked.match(name):
            top.shapes(target["MARKED"]).insert(box.enlarged(MARK_MARGIN_UM, MARK_MARGIN_UM))

    for info in layout.layer_infos():
        index = layout.find_layer(info)
        name = info.name or ""
        if name.endswith(".PIN") and name[:-4] in SIGNAL_LAYERS:
            top.shapes(target["PINS"]).insert(top.shapes(index))
        elif (grid and name in ("M8", "M9")) or (routed and name in SIGNAL_LAYERS):
            top.shapes(target[name]).insert(top.shapes(index))

    for path in markers:
        with open(path) as report:
            for match in MARKER.finditer(report.read()):
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                top.shapes(target["CONGESTION"]).insert(db.DBox(x1, y1, x2, y2))

    for info in layout.layer_infos():
        if info.name not in target:
            layout.clear_layer(layout.find_layer(info))
    top.clear_insts()
    others = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
    layout.delete_cells(others)


def render(layout, png_path, width, title):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame, dither in STYLES:
        layer = layout.find_layer(db.LayerInfo(name))
        if layer is None or layout.top_cell().shapes(layer).is_empty():
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{name}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.set_config("cell-box-visible", "false")
    view.max_hier_levels = 1
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png_path, width, height)
    print(f"layout_picture: {png_path} ({width} x {height}) {title}")


def main():
    parser = argparse.ArgumentParser(description="PNG of a placed or routed layout from DEF and LEF.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--routed", action="store_true", help="draw the signal wires on M2 to M7")
    parser.add_argument("--grid", action="store_true", help="draw the M8 and M9 straps")
    parser.add_argument("--markers", action="append", default=[], help="congestion or DRC report to overlay")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    parser.add_argument("--mark", help="regular expression of cell names to draw in colour")
    parser.add_argument("--accent", help="regular expression of cell names to draw in a second colour")
    args = parser.parse_args()

    if not os.path.exists(args.def_file):
        sys.exit(f"layout_picture: no {args.def_file}")
    layout = read_layout(args.def_file, args.lef)
    boxes = placed_boxes(args.def_file, master_sizes(args.lef))
    marked = re.compile(args.mark) if args.mark else None
    accent = re.compile(args.accent) if args.accent else None
    flatten_layers(layout, boxes, args.routed, args.grid, args.markers, marked, accent)
    render(layout, args.png, args.width, os.path.basename(args.def_file))


if __name__ == "__main__":
    main()
