#!/usr/bin/env python3
# ==============================================================================
# spare_report.py : spare cell count, reach and ties of a DEF
# ==============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, read_def, read_lefs, read_settings  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_")
OUTPUTS = {"Y", "QN", "H", "L"}


def tcl_list(tcl, name):
    return tcl.eval(f"set {name}").split()


def cluster_mix(tcl):
    mix = {}
    entries = tcl_list(tcl, "spare_cluster_cells")
    for master, count in zip(entries[0::2], entries[1::2]):
        mix[master] = int(count)
    for name in ("spare_tie_high", "spare_tie_low"):
        master = tcl.eval(f"set {name}")
        mix[master] = mix.get(master, 0) + 1
    return mix


def connections(design):
    pins = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pins.setdefault(inst, {})[pin] = net
    return pins


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a DEF against the cluster mix.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--fill-prefix", action="append", default=[])
    parser.add_argument("--used", help="spare cells that an ECO connects, one name a line; none if not given")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef + args.settings + ([args.used] if args.used else []):
        if not os.path.exists(path):
            sys.exit(f"FAIL inputs: no {path}")
    tcl = read_settings(args.settings)
    if tcl.eval("info exists spare_cluster_cells") != "1":
        sys.exit("FAIL inputs: the settings give no spare_cluster_cells")
    mix = cluster_mix(tcl)
    reach = float(tcl.eval("set spare_reach_um"))
    tap = tcl.eval("set tap_master")
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    missing = sorted({c["master"] for c in components.values()} - set(masters))
    if missing:
        sys.exit(f"FAIL inputs: no LEF for {', '.join(missing[:5])}")
    expected_used = set()
    if args.used:
        with open(args.used) as handle:
            expected_used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    # Clusters by kind
    report = Report()
    clusters = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
    per_cluster = sum(mix.values())
    short = []
    for index, names in sorted(clusters.items()):
        counts = {}
        for name in names:
            counts[components[name]["master"]] = counts.get(components[name]["master"], 0) + 1
        if counts != mix:
            short.append(f"spare_{index:02d} has " + ", ".join(f"{counts.get(m, 0)} {m}" for m in sorted(mix)
                                                              if counts.get(m, 0) != mix[m]))
    total = sum(len(names) for names in clusters.values())
    report.check("mix", bool(clusters) and not short,
                 f"{len(clusters)} clusters of {per_cluster} cells, {total} spare cells"
                 + ("; " + "; ".join(short[:6]) if short else ""))

    # Reach
    def centre(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return component["x"] + width / 2, component["y"] + height / 2

    anchors = []
    widest = (0.0, None)
    for index, names in sorted(clusters.items()):
        points = [centre(name) for name in names]
        anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        anchors.append(anchor)
        for name, (x, y) in zip(names, points):
            widest = max(widest, (math.hypot(x - anchor[0], y - anchor[1]), name))
    span = float(tcl.eval("set spare_cluster_span_um"))
    report.check("span", widest[0] <= span,
                 f"farthest spare {widest[0]:.1f} um from its cluster's centre ({widest[1]}), limit {span:.1f} um")
    logic = [name for name, component in components.items()
             if not SPARE.match(name) and component["master"] != tap
             and not masters[component["master"]]["block"]
             and not any(component["master"].startswith(prefix) for prefix in args.fill_prefix)]
    farthest = 0.0
    beyond = 0
    for name in logic:
        x, y = centre(name)
        distance = min((math.hypot(x - ax, y - ay) for ax, ay in anchors), default=math.inf)
        farthest = max(farthest, distance)
        if distance > reach:
            beyond += 1
    report.check("reach", beyond == 0,
                 f"{len(logic)} logic cells, farthest {farthest:.1f} um from a cluster, {beyond} beyond {reach:.1f} um")
    report.check("share", True, f"spare cells are {100.0 * total / (len(logic) + total):.2f}% of the logic cells")

    # Ties, clock and use
    pins = connections(design)
    tie_nets = {}
    for index, names in clusters.items():
        for name in names:
            for pin, net in pins.get(name, {}).items():
                if pin in ("H", "L"):
                    tie_nets.setdefault(index, {})[pin] = net
    used = set()
    faults = []
    for index, names in sorted(clusters.items()):
        ties = tie_nets.get(index, {})
        low = ties.get("L")
        for name in names:
            master = components[name]["master"]
            connected = pins.get(name, {})
            if master.startswith("TIE"):
                continue
            if master.startswith("SDFH"):
                if connected.get("D") != low:
                    used.add(name)
                for pin in ("CLK", "SE", "SI"):
                    if pin not in connected or connected[pin] in ties.values():
                        faults.append(f"{name} {pin} not connected")
                continue
            inputs = {pin: net for pin, net in connected.items() if pin not in OUTPUTS}
            output = connected.get("Y")
            loads = [member for member in design["nets"].get(output, []) if member != (name, "Y")] if output else []
            if loads or any(net not in ties.values() for net in inputs.values()):
                used.add(name)
    report.check("ties", not faults, "every spare flop on the clock and scan enable, and on a chain"
                 if not faults else "; ".join(faults[:6]))
    unexpected = sorted(used - expected_used)
    unused = sorted(expected_used - used)
    report.check("use", not unexpected and not unused,
                 f"{len(used)} spare cells connected to logic"
                 + (f"; not expected: {', '.join(unexpected[:8])}" if unexpected else "")
                 + (f"; expected but left tied: {', '.join(unused[:8])}" if unused else ""))
    for name in sorted(used):
        print(f"used {name} {components[name]['master']}")
    print(f"spare_report: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
