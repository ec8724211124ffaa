#!/usr/bin/env python3
# ============================================================================
# clock_trace.py : compare the clock trees of routed runs from their traces
# ============================================================================
# Reads the sink and stage tables of scripts/clock_trace.tcl for each run
# (NAME=TRACE, with TRACE.stages beside it) and prints, in reStructuredText,
# the trunk, the branch point, the depth of the paths, the clock wire, the
# skew, and the earliest and latest sinks with their path stage by stage. A
# run may name the trace of its clock tree stage (NAME=TRACE:ESTIMATE), whose
# arrivals are the builder's placement estimates, and the table then gives
# each extreme sink's offset from the mean on estimates and on routed wires.
import argparse
import csv
import statistics
import sys
from pathlib import Path

from rst_table import table


class TraceError(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise TraceError(f"no trace {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise TraceError(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise TraceError(f"{path} lacks {', '.join(missing)}")
    return rows


SINK_COLUMNS = ["sink", "arrival_ps", "x_um", "y_um", "depth", "gated", "branch", "wire_um", "leaf"]
STAGE_COLUMNS = ["cell", "master", "x_um", "y_um", "in_ps", "out_ps", "wire_um", "driver"]


class Run:
    def __init__(self, name, trace, estimate=None):
        self.name = name
        self.sinks = {row["sink"]: row for row in read_table(trace, SINK_COLUMNS)}
        self.stages = {row["cell"]: row for row in read_table(Path(f"{trace}.stages"), STAGE_COLUMNS)}
        for row in self.sinks.values():
            try:
                row["arrival"] = float(row["arrival_ps"])
            except ValueError:
                raise TraceError(f"{trace}: sink {row['sink']} has arrival {row['arrival_ps']!r}")
            if row["leaf"] not in self.stages:
                raise TraceError(f"{trace}: leaf {row['leaf']} of {row['sink']} is not in the stage table")
        self.mean = statistics.fmean(row["arrival"] for row in self.sinks.values())
        self.estimate = None
        if estimate is not None:
            rows = read_table(estimate, SINK_COLUMNS)
            values = {row["sink"]: float(row["arrival_ps"]) for row in rows}
            mean = statistics.fmean(values.values())
            self.estimate = {sink: value - mean for sink, value in values.items()}
            self.estimate_skew = max(values.values()) - min(values.values())

    def ranked(self):
        return sorted(self.sinks.values(), key=lambda row: row["arrival"])

    def path(self, sink):
        cell = self.sinks[sink]["leaf"]
        stages = []
        while cell != "clk":
            if cell not in self.stages or len(stages) > 64:
                raise TraceError(f"{self.name}: the path of {sink} breaks at {cell}")
            stages.append(self.stages[cell])
            cell = self.stages[cell]["driver"]
        return stages[::-1]

    def trunk(self):
        """Cells from the port up to and including the first that branches."""
        children = {}
        for cell, stage in self.stages.items():
            children.setdefault(stage["driver"], []).append(cell)
        chain = []
        parent = "clk"
        while len(children.get(parent, [])) == 1:
            parent = children[parent][0]
            chain.append(self.stages[parent])
        return chain, [self.stages[cell] for cell in sorted(children.get(parent, []))]


def summary(runs):
    header = ["Figure"] + [run.name for run in runs]
    rows = []

    def add(label, function):
        rows.append([label] + [function(run) for run in runs])

    add("Sinks", lambda run: f"{len(run.sinks):,}")
    add("Mean arrival (ps)", lambda run: f"{run.mean:.1f}")
    add("Earliest to latest (ps)", lambda run: f"{run.ranked()[0]['arrival']:.1f} to {run.ranked()[-1]['arrival']:.1f}")
    add("Skew (ps)", lambda run: f"{run.ranked()[-1]['arrival'] - run.ranked()[0]['arrival']:.1f}")
    add("Skew on estimates (ps)", lambda run: f"{run.estimate_skew:.1f}" if run.estimate else "-")
    add("Tree cells", lambda run: f"{len(run.stages):,}")
    add("Tree wire (um)", lambda run: f"{sum(float(s['wire_um']) for s in run.stages.values()):,.0f}")

    def depths(run):
        counts = {}
        for row in run.sinks.values():
            counts[int(row["depth"])] = counts.get(int(row["depth"]), 0) + 1
        return ", ".join(f"{depth}: {count:,}" for depth, count in sorted(counts.items()))

    add("Stages from port to sink", depths)

    def trunk_text(run):
        chain, _ = run.trunk()
        return ", ".join(f"x {float(s['x_um']):.1f}" for s in chain)

    def trunk_wire(run):
        chain, _ = run.trunk()
        return f"{sum(float(s['wire_um']) for s in chain):.1f}"

    def branches(run):
        _, branch = run.trunk()
        return ", ".join(f"x {float(s['x_um']):.1f} at {float(s['in_ps']):.1f} ps" for s in branch)

    add("Trunk cells", trunk_text)
    add("Trunk wire, port to branch cells (um)", trunk_wire)
    add("Branch cells", branches)
    return table(header, rows)


def extremes(run, count):
    ranked = run.ranked()
    picked = ranked[:count] + ranked[-count:]
    header = ["Sink", "x, y (um)", "Depth", "Gated", "Offset (ps)", "On estimates (ps)"]
    rows = []
    for row in picked:
        estimate = "-"
        if run.estimate is not None and row["sink"] in run.estimate:
            estimate = f"{run.estimate[row['sink']]:+.1f}"
        rows.append([f"``{row['sink']}``", f"{float(row['x_um']):.1f}, {float(row['y_um']):.1f}", row["depth"],
                     "yes" if row["gated"] == "1" else "no", f"{row['arrival'] - run.mean:+.1f}", estimate])
    return table(header, rows)


def path_table(run, sink):
    header = ["Cell", "Master", "x, y (um)", "In (ps)", "Out (ps)", "Wire driven (um)"]
    rows = []
    for stage in run.path(sink):
        rows.append([f"``{stage['cell']}``", stage["master"], f"{float(stage['x_um']):.1f}, {float(stage['y_um']):.1f}",
                     f"{float(stage['in_ps']):.1f}", f"{float(stage['out_ps']):.1f}", f"{float(stage['wire_um']):.1f}"])
    return table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Compare clock traces of routed runs.")
    parser.add_argument("runs", nargs="+", help="NAME=TRACE or NAME=TRACE:ESTIMATE")
    parser.add_argument("--extremes", type=int, default=3, help="earliest and latest sinks listed per run")
    parser.add_argument("--paths", action="store_true", help="print the path of each run's earliest and latest sink")
    args = parser.parse_args()

    try:
        runs = []
        for item in args.runs:
            name, sep, files = item.partition("=")
            if not sep:
                raise TraceError(f"{item}: give NAME=TRACE")
            trace, _, estimate = files.partition(":")
            runs.append(Run(name, Path(trace), Path(estimate) if estimate else None))
        print(summary(runs))
        for run in runs:
            print()
            print(f"{run.name}: earliest and latest sinks against the mean of {run.mean:.1f} ps")
            print()
            print(extremes(run, args.extremes))
            if args.paths:
                ranked = run.ranked()
                for row in (ranked[0], ranked[-1]):
                    print()
                    print(f"{run.name}: path of ``{row['sink']}``")
                    print()
                    print(path_table(run, row["sink"]))
    except TraceError as error:
        print(f"clock_trace: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
