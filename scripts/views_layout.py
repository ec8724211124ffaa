# ============================================================================
# views_layout.py : abstract LEF against the routed DEF and GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--gds-map", default="M1:19 M2:20 M3:30 M4:40 M5:50 M6:60 M7:70 M8:80 M9:90")
parser.add_argument("--supply-layers", default="M8 M9")
args = parser.parse_args()

gds_layers = dict(item.split(":") for item in args.gds_map.split())
supply_layers = args.supply_layers.split()
faults = []


def fault(text):
    faults.append(text)
    print("FAIL", text)


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
# Pins and the supply straps are read from the text, apart from KLayout.
text = open(args.def_file).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
def_outline = db.Box(*die)

pins_text = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
def_pins = {}
for block in re.split(r"\n\s*- ", "\n" + pins_text)[1:]:
    name = block.split()[0]
    use = re.search(r"\+ USE (\w+)", block).group(1)
    if use in ("POWER", "GROUND"):
        continue
    layer, x1, y1, x2, y2 = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block).groups()
    x, y, orientation = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block).groups()
    if orientation != "N":
        fault(f"DEF pin {name} has orientation {orientation}, which this check does not turn")
    box = db.Box(int(x1), int(y1), int(x2), int(y2)).moved(int(x), int(y))
    def_pins[name] = (layer, box)

specials = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
def_straps = {}
for block in re.split(r"\n\s*- ", "\n" + specials)[1:]:
    net = block.split()[0]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
        if layer not in supply_layers:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) // 2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if x1 == x2:
            box = db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        def_straps.setdefault((net, layer), db.Region()).insert(box)
del text

# ----------------------------------------------------------------------------
# Abstract read by KLayout
# ----------------------------------------------------------------------------
config = db.LEFDEFReaderConfiguration()
config.produce_obstructions = True
config.produce_pins = True
config.produce_lef_pins = True
config.pin_property_name = "pin"
options = db.LoadLayoutOptions()
options.lefdef_config = config
lef = db.Layout()
lef.read(args.lef, options)
macro = lef.top_cell()
if abs(lef.dbu * dbu - 1.0) > 1e-9:
    fault(f"LEF database unit {lef.dbu} um against the DEF's {1.0 / dbu} um")

lef_outline = db.Box()
lef_pins = {}
lef_supply = {}
lef_blocked = {}
for index in lef.layer_indexes():
    name = lef.get_info(index).name
    layer, _, purpose = name.partition(".")
    for shape in macro.shapes(index).each():
        if name == "OUTLINE":
            lef_outline += shape.bbox()
        elif purpose == "PIN":
            pin = str(shape.property("pin"))
            if pin in ("VDD", "VSS"):
                lef_supply.setdefault((pin, layer), db.Region()).insert(shape.bbox())
            elif pin in lef_pins:
                fault(f"LEF pin {pin} has more than one shape")
            else:
                lef_pins[pin] = (layer, shape.bbox())
        elif purpose == "OBS":
            lef_blocked.setdefault(layer, db.Region()).insert(shape.bbox())

# ----------------------------------------------------------------------------
# GDS read by KLayout
# ----------------------------------------------------------------------------
# Pin shapes are on datatype 251 and their names are texts on datatype 2.
gds = db.Layout()
gds.read(args.gds)
top = gds.top_cell()
to_def = db.ICplxTrans(gds.dbu * dbu)
gds_index = {}
for index in gds.layer_indexes():
    info = gds.get_info(index)
    gds_index[(info.layer, info.datatype)] = index

gds_outline = db.Box()
for key in ((235, 0), (100, 0)):
    if key in gds_index:
        gds_outline += top.bbox_per_layer(gds_index[key]).transformed(to_def)

gds_pins = {}
for layer, number in gds_layers.items():
    number = int(number)
    if (number, 251) not in gds_index or (number, 2) not in gds_index:
        continue
    shapes = [shape.bbox() for shape in top.shapes(gds_index[(number, 251)]).each()]
    for label in top.shapes(gds_index[(number, 2)]).each():
        if not label.is_text() or label.text_string in ("VDD", "VSS"):
            continue
        point = label.text_pos
        inside = [box for box in shapes if box.contains(point)]
        if len(inside) != 1:
            fault(f"GDS label {label.text_string} on {layer} lies on {len(inside)} pin shapes")
            continue
        gds_pins[label.text_string] = (layer, inside[0].transformed(to_def))

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def microns(box):
    return f"({box.left / dbu:.3f}, {box.bottom / dbu:.3f}) to ({box.right / dbu:.3f}, {box.top / dbu:.3f}) um"


print(f"outline: LEF {microns(lef_outline)}, DEF {microns(def_outline)}, GDS {microns(gds_outline)}")
if lef_outline != def_outline:
    fault(f"LEF outline {microns(lef_outline)} against the DEF's {microns(def_outline)}")
if gds_outline != def_outline:
    fault(f"GDS outline {microns(gds_outline)} against the DEF's {microns(def_outline)}")

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
matched = 0
for name in sorted(set(def_pins) | set(lef_pins) | set(gds_pins)):
    views = {"DEF": def_pins.get(name), "LEF": lef_pins.get(name), "GDS": gds_pins.get(name)}
    missing = [view for view, pin in views.items() if pin is None]
    if missing:
        fault(f"pin {name} is missing from the {' and '.join(missing)}")
        continue
    layer, box = views["DEF"]
    for view in ("LEF", "GDS"):
        other_layer, other_box = views[view]
        if other_layer != layer or other_box != box:
            fault(f"pin {name}: {view} {other_layer} {microns(other_box)}, DEF {layer} {microns(box)}")
            break
    else:
        matched += 1
print(f"signal pins: {len(def_pins)} in the DEF, {len(lef_pins)} in the LEF, {len(gds_pins)} in the GDS, "
      f"{matched} on the same layer and box in all three")

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The abstract's supply pins must be exactly the DEF's straps, and metal of
# the GDS must lie under each of them.
for net in ("VDD", "VSS"):
    for layer in supply_layers:
        lef_region = lef_supply.get((net, layer), db.Region()).merged()
        def_region = def_straps.get((net, layer), db.Region()).merged()
        number = int(gds_layers[layer])
        metal = db.Region()
        if (number, 0) in gds_index:
            metal = db.Region(top.begin_shapes_rec(gds_index[(number, 0)])).transformed(to_def)
        uncovered = lef_region - metal
        print(f"supply {net} {layer}: {lef_region.count()} LEF pin shapes, {def_region.count()} DEF straps, "
              f"{uncovered.area() / dbu / dbu:.3f} um2 of pin without GDS metal")
        if lef_region.is_empty():
            fault(f"the LEF has no {net} pin on {layer}")
        if not (lef_region ^ def_region).is_empty():
            fault(f"{net} pins on {layer} differ from the DEF's straps by {(lef_region ^ def_region).area() / dbu / dbu:.3f} um2")
        if not uncovered.is_empty():
            fault(f"{net} pins on {layer} have {uncovered.area() / dbu / dbu:.3f} um2 without metal in the GDS")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Every metal layer that the GDS uses must be blocked in the abstract over
# all of its shapes.
for layer, number in gds_layers.items():
    key = (int(number), 0)
    if key not in gds_index:
        continue
    extent = top.bbox_per_layer(gds_index[key]).transformed(to_def)
    if extent.empty():
        continue
    blocked = lef_blocked.get(layer, db.Region())
    open_area = db.Region(extent) - blocked
    print(f"obstruction {layer}: GDS metal {microns(extent)}, {open_area.area() / dbu / dbu:.3f} um2 of it unblocked")
    if not open_area.is_empty():
        fault(f"{layer} is used in the GDS over {microns(extent)} but not blocked in the LEF")

print(f"views layout: {len(faults)} faults")
sys.exit(1 if faults else 0)
