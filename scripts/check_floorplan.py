#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import sys
import tkinter

TOLERANCE_UM = 0.05
REPEATERS = re.compile(r"^(BUF|INV|CKINV|HB)")

# DEF orientation: placed offset of a macro point (x, y) in a w by h macro
ORIENT = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
ODB_ORIENT = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS",
              "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_settings(paths):
    tcl = tkinter.Tcl()
    for path in paths:
        tcl.eval(f"source {{{os.path.abspath(path)}}}")
    return tcl


def read_lefs(paths):
    """Master sizes, and the first shape of every signal pin of each block."""
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            pins = {}
            if block:
                for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                    if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                        continue
                    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                    x1, y1, x2, y2 = (float(value) for value in rect.groups())
                    pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "block": block, "pins": pins}
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as design:
        text = design.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(r"^" + name + r"\s+\d+\s*;\s*$(.*?)^END\s+" + name, text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section("COMPONENTS"), re.M):
        components[unescape(name)] = {"master": master, "x": float(x) / units, "y": float(y) / units,
                                      "orient": orient}

    pins = {}
    for entry in re.split(r"^\s*-\s+", section("PINS"), flags=re.M)[1:]:
        name = unescape(entry.split()[0])
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": float(place.group(1)) / units if place else None,
                      "y": float(place.group(2)) / units if place else None,
                      "use": use.group(1) if use else "SIGNAL"}

    nets = {}
    wired_layers = set()
    for entry in re.split(r"^\s*-\s+", section("NETS"), flags=re.M)[1:]:
        name = unescape(entry.split()[0])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                      if not re.fullmatch(r"-?\d+|\*", inst)]
        wired_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    special = {}
    for entry in re.split(r"^\s*-\s+", section("SPECIALNETS"), flags=re.M)[1:]:
        straps = [(float(width) / units, float(x1) / units, float(y) / units, float(x2) / units)
                  for width, x1, y, x2 in re.findall(
                      r"M8\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+\S+\s*\)", entry)]
        stacks = [(float(x) / units, float(y) / units)
                  for x, y in re.findall(r"M4\s+\d+[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+VIA45", entry)]
        special[unescape(entry.split()[0])] = {"m8": straps, "m4_vias": stacks}
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "wired_layers": wired_layers, "special": special}


def read_pin_order(path):
    order = []
    with open(path) as source:
        for line in source:
            line = line.split("#")[0].split()
            if line:
                order.append((line[0], line[1]))
    return order


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_point(component, masters, pin):
    master = masters[component["master"]]
    width, height = master["size"]
    x, y = master["pins"][pin]
    dx, dy = ORIENT[component["orient"]](x, y, width, height)
    return component["x"] + dx, component["y"] + dy


def pin_side(component, masters):
    """Edge of the placed macro that holds its signal pins."""
    box = footprint(component, masters)
    points = [pin_point(component, masters, pin) for pin in masters[component["master"]]["pins"]]
    sides = {"west": all(abs(x - box[0]) < TOLERANCE_UM for x, _ in points),
             "east": all(abs(x - box[2]) < TOLERANCE_UM for x, _ in points),
             "south": all(abs(y - box[1]) < TOLERANCE_UM for _, y in points),
             "north": all(abs(y - box[3]) < TOLERANCE_UM for _, y in points)}
    found = [side for side, held in sides.items() if held]
    return found[0] if len(found) == 1 else "mixed"


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def centroid(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_outline(report, tcl, design, masters, fill_prefixes=()):
    width = float(tcl.eval("set core_width_um"))
    height = float(tcl.eval("set core_height_um"))
    target = float(tcl.eval("set utilization"))
    derived = (float(tcl.eval("set cell_area_um2")) + float(tcl.eval("set macro_area_um2"))) / (width * height)
    x1, y1, x2, y2 = design["die"]
    report.check("outline", abs(x2 - x1 - width) < TOLERANCE_UM and abs(y2 - y1 - height) < TOLERANCE_UM,
                 f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, settings {width:.3f} x {height:.3f} um, "
                 f"aspect {(x2 - x1) / (y2 - y1):.2f}")
    report.check("outline utilization", derived <= target + 0.005,
                 f"{100 * derived:.1f}% of the outline from the settings' cell and macro area, target {100 * target:.0f}%")

    # On a routed DEF the fill and decap cells that the routing stages add
    # are left out, so that the figure is that of the placed cells.
    fill = [c for c in design["components"].values() if c["master"].startswith(tuple(fill_prefixes))] \
        if fill_prefixes else []
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
               for c in design["components"].values()
               if c["master"] in masters and not (fill_prefixes and c["master"].startswith(tuple(fill_prefixes))))
    placed = area / (width * height)
    ceiling = float(tcl.eval("set place_utilization"))
    report.check("placed utilization", placed <= ceiling,
                 f"{100 * placed:.1f}% (cells, taps and macros over the core"
                 + (f", {len(fill)} fill and decap cells left out" if fill_prefixes else "")
                 + f"), ceiling {100 * ceiling:.0f}%")


def check_macros(report, tcl, design, masters):
    components = design["components"]
    width, height = design["die"][2], design["die"][3]
    macros = {name: c for name, c in components.items() if masters[c["master"]]["block"]}

    turned = tcl.splitlist(tcl.eval("set turned_macros"))
    for i in range(0, len(turned), 5):
        pattern, edge, west_x, orientation, read_toward = turned[i:i + 5]
        regex = re.compile(pattern.replace(".", r"\.").replace("*", ".*"))
        matches = [name for name in macros if regex.fullmatch(name)]
        if len(matches) != 1:
            report.check(f"macro {pattern}", False, f"{len(matches)} instances match")
            continue
        name = matches[0]
        macro = macros[name]
        box = footprint(macro, masters)
        flush = abs(box[3] - height) < 0.1 if edge == "north" else abs(box[1]) < 0.1
        faces = pin_side(macro, masters) == ("south" if edge == "north" else "north")
        pins = masters[macro["master"]]["pins"]
        read = centroid([pin_point(macro, masters, pin) for pin in pins if pin.startswith("rd_out")])
        address = centroid([pin_point(macro, masters, pin) for pin in pins if pin.startswith("addr_in")])
        toward = abs(read[0] - float(read_toward)) < abs(address[0] - float(read_toward))
        report.check(f"macro {name}",
                     macro["orient"] == ODB_ORIENT[orientation] and abs(box[0] - float(west_x)) < 0.1
                     and flush and faces and toward,
                     f"{macro['orient']} at x {box[0]:.3f}, {edge} edge {'flush' if flush else 'not flush'}, "
                     f"pins face the {pin_side(macro, masters)}, read data at x {read[0]:.1f} "
                     f"{'toward' if toward else 'away from'} x {read_toward}")

    rows = tcl.splitlist(tcl.eval("set upright_rows"))
    for i in range(0, len(rows), 5):
        master, edge, west_x, east_x, style = rows[i:i + 5]
        row = sorted((c["x"], name) for name, c in macros.items() if c["master"] == master)
        problems = []
        for x, name in row:
            box = footprint(macros[name], masters)
            side = pin_side(macros[name], masters)
            if box[0] < float(west_x) - TOLERANCE_UM or box[2] > float(east_x) + TOLERANCE_UM:
                problems.append(f"{name} outside {west_x} to {east_x}")
            if side not in ("west", "east"):
                problems.append(f"{name} pins face the {side}")
                continue
            probe = (box[0] - 1.0, box[1], box[0], box[3]) if side == "west" else (box[2], box[1], box[2] + 1.0, box[3])
            if any(overlaps(probe, footprint(other, masters)) for key, other in macros.items() if key != name):
                problems.append(f"{name} pins face another macro")
        report.check(f"macro row {master}", len(row) > 0 and not problems,
                     f"{len(row)} macros, {style}" + (f": {'; '.join(problems)}" if problems else ""))


def check_keepouts(report, tcl, design, masters):
    halo = float(tcl.eval("set macro_halo_um"))
    least = float(tcl.eval("set min_channel_um"))
    x_low, y_low, x_high, y_high = design["die"]
    macros = {name: footprint(c, masters) for name, c in design["components"].items()
              if masters[c["master"]]["block"]}
    cells = [(name, footprint(c, masters)) for name, c in design["components"].items()
             if not masters[c["master"]]["block"]]

    zones = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in macros.items()]
    for name, box in macros.items():
        for side in ("west", "east"):
            edge = box[0] if side == "west" else box[2]
            facing = [other for key, other in macros.items()
                      if key != name and other[1] < box[3] and box[1] < other[3]
                      and (other[2] <= edge + 1e-6 if side == "west" else other[0] >= edge - 1e-6)]
            if facing:
                other = max(facing, key=lambda b: b[2]) if side == "west" else min(facing, key=lambda b: b[0])
                limit = other[2] if side == "west" else other[0]
                low, high = max(box[1], other[1]), min(box[3], other[3])
            else:
                limit = x_low if side == "west" else x_high
                low, high = box[1], box[3]
            gap = abs(edge - limit)
            if 0 < gap < least:
                zones.append((f"{name} {side} channel", (min(edge, limit), low, max(edge, limit), high)))

    intruders = [(cell, zone) for cell, box in cells for zone, area in zones if overlaps(box, area)]
    report.check("keep-outs", not intruders,
                 f"{len(zones)} halos and narrow channels, {len(intruders)} cells inside"
                 + (f", first {intruders[0][0]} in {intruders[0][1]}" if intruders else ""))


def check_pins(report, tcl, design, order, top_layer):
    pins = design["pins"]
    x_low, y_low, x_high, y_high = design["die"]
    layers = dict(zip(*[iter(tcl.splitlist(tcl.eval("set pin_layers")))] * 2))
    listed = set()
    by_edge = {"north": [], "south": [], "west": []}
    for edge, port in order:
        bits = sorted((name for name in pins if re.fullmatch(re.escape(port) + r"(\[\d+\])?", name)),
                      key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else -1)
        if not bits:
            report.check(f"pins {port}", False, "no such port")
        by_edge[edge].extend(bits)
        listed.update(bits)

    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    report.check("pins listed", signals == listed,
                 f"{len(signals)} signal pins, {len(signals - listed)} missing from the order, "
                 f"{len(listed - signals)} unknown")

    for edge, names in by_edge.items():
        problems = []
        for name in names:
            pin = pins[name]
            if pin["x"] is None:
                problems.append(f"{name} unplaced")
                continue
            on_edge = {"north": abs(pin["y"] - y_high) < 0.2, "south": abs(pin["y"] - y_low) < 0.2,
                       "west": abs(pin["x"] - x_low) < 0.2}[edge]
            if not on_edge:
                problems.append(f"{name} off the {edge} edge")
            if pin["layer"] != layers[edge] or layer_number(pin["layer"]) > top_layer:
                problems.append(f"{name} on {pin['layer']}")
        along = [pins[name]["y" if edge == "west" else "x"] for name in names if pins[name]["x"] is not None]
        if along != sorted(along):
            problems.append("out of order")
        if edge in ("north", "south") and along:
            start, end = (float(v) for v in tcl.splitlist(tcl.eval(f"dict get $pin_stretch_um {edge}")))
            if min(along) < start - 0.5 or max(along) > end + 0.5:
                problems.append(f"outside {start:.0f} to {end:.0f} um")
        if edge == "west" and "clk" in names:
            pitch = float(tcl.eval("set west_pin_pitch_um"))
            if abs(pins["clk"]["y"] - (y_low + y_high) / 2) > pitch:
                problems.append("clk off the centre")
        report.check(f"pins {edge}", not problems,
                     f"{len(names)} pins" + (f": {'; '.join(problems[:3])}" if problems else ""))

    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    top_supply = tcl.splitlist(tcl.eval("set supply_layers"))[-1]
    report.check("supply pins", bool(supplies) and all(pin["layer"] == top_supply for pin in supplies.values()),
                 f"{', '.join(sorted(supplies))} on {', '.join(sorted({p['layer'] for p in supplies.values()}))}")


def check_turned_supplies(report, tcl, design, masters):
    """Horizontal M8 straps with stacked vias must cross every turned macro."""
    pitch = float(tcl.splitlist(tcl.eval("set strap_m8"))[2])
    for name, component in design["components"].items():
        if not masters[component["master"]]["block"] or component["orient"] not in ("W", "E", "FW", "FE"):
            continue
        x1, y1, x2, y2 = footprint(component, masters)
        counts = []
        for net in ("VDD", "VSS"):
            straps = sorted(y for _, left, y, right in design["special"].get(net, {"m8": []})["m8"]
                            if y1 < y < y2 and left <= x1 and right >= x2)
            rows = {round(y, 3) for x, y in design["special"].get(net, {"m4_vias": []})["m4_vias"]
                    if x1 <= x <= x2 and y1 <= y <= y2}
            counts.append((net, len(straps), len(rows & {round(y, 3) for y in straps})))
        passed = pitch <= 10.0 and all(straps >= 2 and joined >= 2 for _, straps, joined in counts)
        report.check(f"supply {name}", passed,
                     ", ".join(f"{net} {straps} M8 straps, {joined} with vias to M4" for net, straps, joined in counts)
                     + f", pitch {pitch:.1f} um")


def check_routing_layers(report, tcl, design, top_layer):
    signal = tcl.eval("set signal_layers").split("-")
    supply = tcl.splitlist(tcl.eval("set supply_layers"))
    highest = layer_number(signal[-1])
    above = all(layer_number(layer) > top_layer for layer in supply)
    wired = sorted(layer for layer in design["wired_layers"] if (layer_number(layer) or 0) > top_layer)
    special = sorted(set(design["special"]) - {"VDD", "VSS"})
    report.check("routing layers", highest <= top_layer and above and not wired and not special,
                 f"signals {'-'.join(signal)}, supplies {' '.join(supply)}, top signal layer M{top_layer}"
                 + (f", signal wires on {' '.join(wired)}" if wired else "")
                 + (f", special nets {' '.join(special)}" if special else ""))


def check_chains(report, tcl, design, chain_path):
    components = design["components"]
    nets = design["nets"]
    count = int(tcl.eval("set scan_chains"))
    spread = float(tcl.eval("set scan_length_spread"))
    fanout = max(int(tcl.eval("set scan_enable_fanout")), int(tcl.eval("set max_fanout")))
    scan_masters = set(tcl.splitlist(tcl.eval("set scan_flop_swap"))[1::2])

    chains = {}
    with open(chain_path) as source:
        for line in source:
            fields = line.split("#")[0].split()
            if fields:
                chains.setdefault(int(fields[0]), []).append((int(fields[1]), unescape(fields[2])))
    chains = [[name for _, name in sorted(chains.get(k, []))] for k in range(count)]
    lengths = [len(chain) for chain in chains]
    report.check("chain lengths", min(lengths) > 0 and max(lengths) <= min(lengths) * (1 + spread),
                 f"{count} chains of {min(lengths)} to {max(lengths)} flops")

    flops = {name for name, c in components.items() if c["master"] in scan_masters}
    plain = sorted(name for name, c in components.items() if c["master"].startswith("DFF"))
    stitched = [name for chain in chains for name in chain]
    report.check("full scan", set(stitched) == flops and len(stitched) == len(flops) and not plain,
                 f"{len(flops)} scan flops, {len(stitched)} in chains, {len(plain)} flops without scan")

    pin_net = {}
    driver = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
            if inst != "PIN" and pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                driver[net] = (inst, pin)
            elif inst == "PIN":
                pin_net[("PIN", pin)] = net

    def source_of(net):
        """Walk back through buffers and inverters to the driving flop output or port."""
        for _ in range(32):
            if net in driver:
                inst, pin = driver[net]
                if REPEATERS.match(components[inst]["master"]):
                    net = pin_net.get((inst, "A"))
                    continue
                return inst, pin
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            return ("PIN", ports[0]) if ports else (None, None)
        return None, None

    broken = []
    for k, chain in enumerate(chains):
        expected = ("PIN", f"scan_in[{k}]")
        for name in chain:
            if source_of(pin_net.get((name, "SI"))) != expected:
                broken.append(f"{name}/SI")
            expected = (name, "QN")
        gate, _ = source_of(pin_net.get(("PIN", f"scan_out[{k}]")))
        inputs = {source_of(pin_net.get((gate, pin))) for pin in ("A", "B")} if gate else set()
        if expected not in inputs or ("PIN", "test_mode") not in inputs:
            broken.append(f"scan_out[{k}]")
    report.check("chain wiring", not broken,
                 f"{len(stitched)} links and {count} outputs traced" + (f", broken {', '.join(broken[:4])}" if broken else ""))

    spans = [(min(components[n]["x"] for n in chain), max(components[n]["x"] for n in chain)) for chain in chains]
    overlap = max([spans[k][1] - spans[k + 1][0] for k in range(count - 1)] + [0.0])
    report.check("chain stretches", overlap <= float(tcl.eval("set scan_overlap_um")),
                 f"each chain in its own stretch, largest overlap of neighbours {overlap:.1f} um")

    enable = pin_net.get(("PIN", "scan_en"))
    sinks = [(inst, "SE") for inst, c in components.items()
             if c["master"] in scan_masters or c["master"].startswith("ICG")]
    stray = [inst for inst, pin in sinks if source_of(pin_net.get((inst, pin))) != ("PIN", "scan_en")]
    tree = {net for net in (pin_net.get(sink) for sink in sinks) if net}
    widest = max((sum(1 for inst, pin in nets[net] if inst != "PIN" and (inst, pin) != driver.get(net))
                  for net in tree | {enable} if net in nets), default=0)
    report.check("scan_en tree", not stray and widest <= fanout,
                 f"{len(sinks)} SE pins in {len(tree)} nets, widest {widest} loads"
                 + (f", {len(stray)} off scan_en, first {stray[0]}" if stray else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed design against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--settings", action="append", required=True, help="layout settings, later ones override")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--limits", required=True, help="the specification's limits")
    parser.add_argument("--fill-prefix", action="append", default=[],
                        help="master name prefix of fill and decap cells that a routed DEF adds, left out of placed utilization")
    args = parser.parse_args()

    for path in [args.def_file, args.pin_order, args.chains, args.limits] + args.lef + args.settings:
        if not os.path.exists(path):
            sys.exit(f"FAIL inputs: no {path}")
    with open(args.limits) as limits:
        top = re.search(r'^\s*top_layer\s*=\s*"M(\d+)"', limits.read(), re.M)
    if not top:
        sys.exit(f"FAIL inputs: no routing top_layer in {args.limits}")

    tcl = read_settings(args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        sys.exit(f"FAIL inputs: no LEF for {', '.join(missing[:5])}")

    report = Report()
    check_outline(report, tcl, design, masters, args.fill_prefix)
    check_macros(report, tcl, design, masters)
    check_keepouts(report, tcl, design, masters)
    check_pins(report, tcl, design, read_pin_order(args.pin_order), int(top.group(1)))
    check_routing_layers(report, tcl, design, int(top.group(1)))
    check_turned_supplies(report, tcl, design, masters)
    check_chains(report, tcl, design, args.chains)
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
