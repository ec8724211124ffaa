#!/usr/bin/env python3
# ============================================================================
# scan_report.py : scan chain, shift and shift-timing tables
# ============================================================================
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from rst_table import table, wrap

CHAINS = 16
LENGTH_SPREAD = 0.05
CORNERS = ["SS", "TT", "FF"]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\b")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SHIFT_ROW = re.compile(r"^\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.+)$")
SHIFT_HEAD = re.compile(r"^scan_shift: (\d+) chains, (\d+) shift cycles at (\S+) ns, seed (\d+)")
SHIFT_MEAN = re.compile(r"^scan_shift: mean length (\S+), widest (\S+)% from the mean")


def plain(name):
    return name.replace("\\", "")


def short(name):
    return re.sub(r"\$_\w+_$", "", name)


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if len(fields) >= 3:
            chains.setdefault(int(fields[0]), {})[int(fields[1])] = plain(fields[2])
    return {chain: [positions[index] for index in sorted(positions)] for chain, positions in chains.items()}


def read_def(path, wanted):
    """Flop origins and scan pin positions, in um."""
    units = 1000.0
    places = {}
    pins = {}
    section = None
    pin_name = None
    with path.open(errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                if line.startswith("END PINS"):
                    break
            elif section == "components":
                match = COMPONENT.match(line)
                if match and plain(match.group(1)) in wanted:
                    places[plain(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "pins":
                match = PIN_START.match(line)
                if match:
                    pin_name = plain(match.group(1))
                match = PIN_PLACE.search(line)
                if match and pin_name and pin_name.startswith("scan_"):
                    pins[pin_name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, pins


def read_shift(path):
    text = path.read_text(errors="replace").splitlines()
    rows = {}
    head = mean = None
    verdict = None
    for line in text:
        if match := SHIFT_HEAD.match(line):
            head = match.groups()
        elif match := SHIFT_MEAN.match(line):
            mean = match.groups()
        elif match := SHIFT_ROW.match(line):
            rows[int(match.group(1))] = match.groups()[1:]
        elif line.strip() in ("SCAN PASS", "SCAN FAIL"):
            verdict = line.strip()
    return head, mean, rows, verdict, [line for line in text if line.startswith("scan_shift: chain")]


def find_signoff(folder, def_path):
    """Full sign-off runs on the same DEF, newest first."""
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    found = []
    for report in sorted(folder.glob("*/report.json"), key=lambda path: path.stat().st_mtime, reverse=True):
        try:
            data = json.loads(report.read_text())
        except (OSError, ValueError):
            continue
        same = any(key.endswith("final/ccpe.def") and value == digest for key, value in data.get("inputs", {}).items())
        if same and not data.get("not_run") and "slack" in data.get("checks", {}):
            found.append(report)
    return found


def main():
    parser = argparse.ArgumentParser(description="Tabulate the scan chains of a routed block.")
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--shift", type=Path, required=True, help="output of scan_shift.py")
    parser.add_argument("--signoff-dir", type=Path, default=Path("build/signoff"))
    parser.add_argument("--signoff-report", type=Path, help="report.json to take the shift timing from")
    parser.add_argument("--name", required=True, help="run and database, for the text")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    problems = []
    for path in (args.chains, args.def_path, args.shift):
        if not path.is_file():
            print(f"scan_report: no file {path}")
            print("SCAN REPORT FAIL")
            return 1

    # Chains and placement
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chain file holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    wanted = {flop for flops in chains.values() for flop in flops}
    places, pins = read_def(args.def_path, wanted)
    missing = sorted(wanted - set(places))
    if missing:
        problems.append(f"{len(missing)} chain flops are not placed in the DEF, first {missing[0]}")

    # Shift simulation
    head, mean, shifted, verdict, shift_problems = read_shift(args.shift)
    if verdict != "SCAN PASS":
        problems.append(f"the shift simulation did not pass ({verdict or 'no verdict'})")
        problems += shift_problems
    if head is None or mean is None or sorted(shifted) != list(range(CHAINS)):
        problems.append("the shift output lacks its header, its mean or a chain row")

    rows = []
    ranges = {}
    lengths = []
    for chain in range(CHAINS):
        flops = chains.get(chain, [])
        xs = [places[flop][0] for flop in flops if flop in places]
        if not flops or not xs:
            rows.append([str(chain)] + ["none"] * 8)
            continue
        ranges[chain] = (min(xs), max(xs))
        lengths.append(len(flops))
        row = shifted.get(chain)
        shift_text = row[2] if row else "none"
        if row and (row[2] != str(len(flops)) or row[4] != "ok"):
            problems.append(f"chain {chain}: {len(flops)} flops listed, shift gave {row[2]} ({row[4]})")
        scan_in = pins.get(f"scan_in[{chain}]")
        scan_out = pins.get(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            problems.append(f"chain {chain}: scan_in or scan_out pin not found in the DEF")
        rows.append([str(chain), str(len(flops)), shift_text, row[3] if row else "none",
                     f"{min(xs):.1f} to {max(xs):.1f}",
                     f"{scan_in[1]:.2f}" if scan_in else "none",
                     f"{scan_out[1]:.2f}" if scan_out else "none",
                     f"``{short(flops[0])}``", f"``{short(flops[-1])}``"])
    if lengths:
        average = sum(lengths) / len(lengths)
        widest = max(abs(length - average) / average for length in lengths)
        if widest > LENGTH_SPREAD:
            problems.append(f"chain lengths spread {100 * widest:.1f}% from the mean")
    else:
        average = widest = 0.0

    # Overlap of neighbouring stretches, ordered by position
    order = sorted(ranges, key=lambda chain: ranges[chain][0])
    overlaps = [max(0.0, ranges[left][1] - ranges[right][0]) for left, right in zip(order, order[1:])]
    pin_x = sorted({round(place[0], 3) for place in pins.values()})

    lines = []
    lines.append(f"The chains of {args.name} are listed below, from the chain file and the DEF. A chain "
                 "runs from ``scan_in[i]`` to ``scan_out[i]``, and its first flop is the one next to "
                 "``scan_in[i]``. The x range is that of the flop origins. The scan pins lie on the west edge "
                 f"(x = {', '.join(f'{x:.3f}' for x in pin_x)} um), so only their y is given. Flop names "
                 "are given without the cell suffix (``$_DFF_P_``).")
    lines.append("")
    lines.append(table(["Chain", "Flops", "Shifted", "Inverts", "x range (um)", "scan_in y (um)", "scan_out y (um)",
                        "First flop", "Last flop"], rows))
    lines.append("")
    if lengths:
        lines.append(f"The chains hold {min(lengths)} to {max(lengths)} flops ({sum(lengths):,} in all), "
                     f"at most {100 * widest:.1f}% from the mean of {average:.1f}, against the specification's 5%. "
                     f"Neighbouring stretches share at most {max(overlaps, default=0.0):.1f} um of the strip.")
        lines.append("")
    if head and mean:
        lines.append(f"The shift simulation (``scripts/scan_shift.py``) traced every chain through the routed "
                     f"netlist of {args.name}, then shifted {int(head[1]):,} pseudo-random words "
                     f"(seed {head[3]}) through all 16 chains at {float(head[2]):g} ns per cycle with "
                     "``test_mode`` and ``scan_en`` high, and compared each ``scan_out`` with its ``scan_in``. "
                     f"Its verdict is {verdict or 'missing'}, with every shifted length equal to the listed one.")
        lines.append("")

    # Shift timing
    reports = [args.signoff_report] if args.signoff_report else find_signoff(args.signoff_dir, args.def_path)
    lines.append("Setup and hold in ``shift`` mode (100 MHz) are listed below, from the sign-off command's "
                 "timing check with extracted parasitics.")
    lines.append("")
    header = ["Corner", "Setup slack (ns)", "Hold slack (ns)", "Clock arrival (ns)"]
    if reports:
        report = reports[0]
        data = json.loads(report.read_text())
        digest = hashlib.sha256(args.def_path.read_bytes()).hexdigest()
        if not any(key.endswith("final/ccpe.def") and value == digest for key, value in data["inputs"].items()):
            problems.append(f"{report} was run on another DEF")
        figures = data.get("figures", {})
        rows = []
        for corner in CORNERS:
            values = [figures.get(f"{kind}_shift_{corner}_ns") for kind in ("setup_slack", "hold_slack",
                                                                           "clock_arrival_clk")]
            if values[0] is None or values[1] is None:
                problems.append(f"{report} holds no shift slack at {corner}")
            rows.append([corner] + [f"{value:.3f}" if value is not None else "none" for value in values])
        lines.append(table(header, rows))
        lines.append("")
        full = "a full run" if not data.get("not_run") else "a partial run (not run: " + ", ".join(data["not_run"]) + ")"
        checks = data.get("checks", {})
        timing = checks.get("slack", {}).get("status", "missing").upper()
        lines.append(f"The figures come from the sign-off run in ``{report.parent}``, {full} on the same DEF, "
                     f"whose timing check gave {timing}.")
        failed = sorted(name for name, check in checks.items() if check.get("status") == "fail")
        stale = [name for name in failed
                 if all(item["name"].startswith("pending/") for item in checks[name].get("items", [])
                        if item.get("status") == "fail")]
        if not failed:
            lines[-1] += f" Its verdict was {data.get('verdict')}."
        elif failed == stale:
            lines[-1] += (f" Its verdict was {data.get('verdict')} only because the pending rows of "
                          f"{' and '.join(stale)} had nothing left failing under them.")
        else:
            lines[-1] += f" Its verdict was {data.get('verdict')}, with {', '.join(failed)} failing."
    else:
        rows = [[corner, "to be filled", "to be filled", "to be filled"] for corner in CORNERS]
        lines.append(table(header, rows))
        lines.append("")
        lines.append(f"**Not yet filled.** No full sign-off run on the DEF of {args.name} was found, so this "
                     "table waits for the figures of that run.")
    lines.append("")

    for problem in problems:
        print(f"scan_report: {problem}")
    if not problems:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(wrap(line) for line in lines))
    print("SCAN REPORT FAIL" if problems else "SCAN REPORT PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
