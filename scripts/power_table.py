#!/usr/bin/env python3
# ============================================================================
# power_table.py : workload power by part, macro and clock pin
# ============================================================================
"""Tables of a sign-off power run: parts, macro kinds and macro clock pins.

Reads report.json, power/instances.tsv and activity/activity.tcl of a
sign-off run folder. Pin duty is the share of clock cycles in which a macro
clock pin rises, taken from its toggle rate against the clock port's.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from rst_table import table

MACRO_KINDS = ("fakeram7_2048x39", "fakeram_256x64", "fakeregfile_128x64")
MACRO_PINS = {
    "fakeram7_2048x39": ("clk",),
    "fakeram_256x64": ("clk",),
    "fakeregfile_128x64": ("rclk", "wclk"),
}
GATES = {"clk": "u_macro_gate", "rclk": "u_read_gate", "wclk": "u_write_gate"}
PORT_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
PARTS = (
    ("power_mw", "Total"),
    ("macro_power_mw", "Macros"),
    ("clock_power_mw", "Clock tree"),
    ("sequential_power_mw", "Registers"),
    ("combinational_power_mw", "Logic"),
    ("leakage_power_mw", "Leakage, all cells"),
)
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class RunError(Exception):
    pass


def load_run(folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    instances_path = folder / "power" / "instances.tsv"
    activity_path = folder / "activity" / "activity.tcl"
    for path in (report_path, instances_path, activity_path):
        if not path.is_file():
            raise RunError(f"{path} is missing")

    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    for key, _ in PARTS:
        if key not in figures:
            raise RunError(f"{report_path} has no figure {key}")

    instances = {}
    with instances_path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RunError(f"{instances_path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RunError(f"{instances_path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            if cell in MACRO_KINDS:
                instances[name] = (cell, *(float(value) for value in fields[2:]))

    activity = {}
    with activity_path.open() as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line:
                continue
            # the file ends with the loop that applies the table
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise RunError(f"{activity_path}:{number}: cannot read {line[:80]!r}")
            key = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity or activity["clk"][0] <= 0:
        raise RunError(f"{activity_path} gives no toggle rate for clk")
    if len(instances) != 15:
        raise RunError(f"{instances_path} holds {len(instances)} macros, not 15")
    return {"folder": folder, "figures": figures, "macros": instances, "activity": activity}


def pin_rows(run):
    clock_rate = run["activity"]["clk"][0]
    rows = []
    for macro, (cell, internal, switching, leakage, total) in sorted(run["macros"].items()):
        wrapper = macro.rsplit(".", 1)[0]
        for pin in MACRO_PINS[cell]:
            key = f"{macro}.{pin}"
            if key not in run["activity"]:
                raise RunError(f"no activity for {key}")
            duty = run["activity"][key][0] / clock_rate
            gate = f"{wrapper}.{GATES[pin]}"
            enable = run["activity"].get(f"{gate}.ENA")
            port = run["activity"].get(f"{macro}.{PORT_ENABLES[pin]}")
            if port is None:
                raise RunError(f"no activity for {macro}.{PORT_ENABLES[pin]}")
            rows.append({
                "macro": macro,
                "pin": pin,
                "gate": gate if enable else "none",
                "enable_high": enable[1] if enable else None,
                "port_high": port[1],
                "duty": duty,
            })
    return rows


def macro_rows(run):
    figures = run["figures"]
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for cell, internal, switching, leakage, total in run["macros"].values():
        entry = kinds[cell]
        entry[0] += 1
        entry[1] += (internal + switching) * 1e3
        entry[2] += leakage * 1e3
        entry[3] += total * 1e3
    instance_total = sum(entry[3] for entry in kinds.values())
    fixed = float(figures["macro_power_mw"]) - instance_total
    return kinds, instance_total, fixed


def figure(run, key):
    return float(run["figures"][key])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--before", help="sign-off run folder to compare with")
    parser.add_argument("--name", default="After")
    parser.add_argument("--before-name", default="Before")
    parser.add_argument("--out", help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        runs = [load_run(arguments.run)]
        names = [arguments.name]
        if arguments.before:
            runs.insert(0, load_run(arguments.before))
            names.insert(0, arguments.before_name)
    except RunError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    # parts
    header = ["Part (mW)"] + names
    rows = [[label] + [f"{figure(run, key):.2f}" for run in runs] for key, label in PARTS]
    sections = ["Workload power at TT by part.", "", table(header, rows), ""]

    # macro kinds
    rows = []
    summaries = [macro_rows(run) for run in runs]
    for kind in MACRO_KINDS:
        row = [kind, str(summaries[-1][0][kind][0])]
        for kinds, _, _ in summaries:
            row.append(f"{kinds[kind][1]:.2f}")
        rows.append(row)
    rows.append(["Leakage, 15 macros", ""] + [f"{sum(entry[2] for entry in kinds.values()):.2f}"
                                                for kinds, _, _ in summaries])
    rows.append(["Fixed macro power for IR", ""] + [f"{fixed:.2f}" for _, _, fixed in summaries])
    rows.append(["All macros", "15"] + [f"{figure(run, 'macro_power_mw'):.2f}" for run in runs])
    header = ["Macro power (mW)", "Count"] + names
    sections += ["Macro power by kind, the clock pins' energy and the leakage counted apart.", "",
                 table(header, rows), ""]

    # pins
    pin_tables = [pin_rows(run) for run in runs]
    header = ["Macro", "Pin", "Gate"] + [f"Duty, {name}" for name in names] + ["Gate enable", "Port enable"]
    rows = []
    for index, row in enumerate(pin_tables[-1]):
        cells = [row["macro"], row["pin"], row["gate"]]
        for pins in pin_tables:
            cells.append(f"{pins[index]['duty']:.3f}")
        cells.append("" if row["enable_high"] is None else f"{row['enable_high']:.3f}")
        cells.append(f"{row['port_high']:.3f}")
        rows.append(cells)
    means = [sum(row["duty"] for row in pins) / len(pins) for pins in pin_tables]
    rows.append(["Mean of 23 pins", "", ""] + [f"{mean:.3f}" for mean in means] + ["", ""])
    sections += ["Clock pin duty on the workload, the share of cycles in which the pin rises, "
                 "and the share of time in which the gate's enable and the macro's own enable are high.",
                 "", table(header, rows), ""]

    text = "\n".join(sections)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
