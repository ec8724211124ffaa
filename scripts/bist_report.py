#!/usr/bin/env python3
# ============================================================================
# bist_report.py : BIST run and stuck-bit tables from sweep logs
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

from rst_table import table, wrap

LIMIT = 45000
MACROS = ["u_imem", "u_dmem0", "u_dmem1", "u_dir0", "u_dir1", "u_dir2", "u_dir3",
          "u_pbuf0", "u_pbuf1", "u_pbuf2", "u_pbuf3", "u_pbuf4", "u_pbuf5", "u_pbuf6", "u_pbuf7"]
ENDED = 1 << 15
ALL_PASS = ENDED | ((1 << len(MACROS)) - 1)


def march(macro):
    if macro.startswith("u_pbuf"):
        return "March C- and byte mask (14N)", 14 * 128
    if macro.startswith("u_dir"):
        return "March C- (10N)", 10 * 256
    return "March C- (10N)", 10 * 2048


START = re.compile(r"^BIST start run (\d+) cycle (\d+)")
DONE = re.compile(r"^BIST done run (\d+) cycles (\d+) fail (\S+)")
ACCESS = re.compile(r"^BIST macro \S*?\b(u_\w+?)\.u_macro\S* accesses (\d+) first (-?\d+) last (-?\d+)")
READBACK = re.compile(r"^BIST readback run (\d+) cycle (\d+) BIST_PASS ([0-9a-fA-Fxz]+)")
FAULT = re.compile(r"\+fault_macro=(\w+) \+fault_bit=(\d+)")


class Run:
    def __init__(self):
        self.start = None
        self.cycles = None
        self.fail = None
        self.accesses = {}
        self.readback = None


def read_log(path):
    """Two BIST runs of one bench test, or a list of problems."""
    problems = []
    runs = {}
    current = 0
    lines = path.read_text(errors="replace").splitlines()
    for line in lines:
        if match := START.match(line):
            current = int(match.group(1))
            runs.setdefault(current, Run()).start = int(match.group(2))
        elif match := DONE.match(line):
            run = runs.setdefault(int(match.group(1)), Run())
            run.cycles = int(match.group(2))
            run.fail = match.group(3)
        elif match := ACCESS.match(line):
            run = runs.setdefault(current, Run())
            run.accesses[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
        elif match := READBACK.match(line):
            run = runs.setdefault(int(match.group(1)), Run())
            text = match.group(3).lower()
            run.readback = int(text, 16) if re.fullmatch(r"[0-9a-f]+", text) else text
    tail = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not tail or tail[-1].strip() != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        problems.append("the bench did not end with BENCH PASS")
    if sorted(runs) != [1, 2]:
        problems.append(f"expected BIST runs 1 and 2, found {sorted(runs)}")
    return runs, problems


def check_run(name, number, run, faulty):
    problems = []
    where = f"{name} run {number}"
    if run is None:
        return [f"{where}: missing"]
    if run.cycles is None or run.start is None:
        problems.append(f"{where}: no start or end")
    elif run.cycles > LIMIT:
        problems.append(f"{where}: {run.cycles} cycles, over {LIMIT}")
    expected_fail = "1" if faulty else "0"
    if run.fail != expected_fail:
        problems.append(f"{where}: bist_fail {run.fail}, expected {expected_fail}")
    expected = ALL_PASS
    if faulty:
        expected &= ~(1 << MACROS.index(faulty))
    if run.readback is None:
        problems.append(f"{where}: BIST_PASS was not read back")
    elif run.readback != expected:
        shown = run.readback if isinstance(run.readback, str) else f"{run.readback:04x}"
        problems.append(f"{where}: BIST_PASS {shown}, expected {expected:04x}")
    for macro in MACROS:
        accesses = run.accesses.get(macro)
        if accesses is None:
            problems.append(f"{where}: no access count for {macro}")
        elif accesses[0] != march(macro)[1]:
            problems.append(f"{where}: {macro} saw {accesses[0]} accesses, expected {march(macro)[1]}")
    return problems


def sweep(folder):
    """Logs of one sweep by fault name ('none' for the fault-free test)."""
    found = {}
    for path in sorted(folder.glob("bist_*.log")):
        found[path.stem[len("bist_"):]] = path
    return found


def flag(value, index):
    if not isinstance(value, int):
        return "unknown"
    return "pass" if value >> index & 1 else "fail"


def main():
    parser = argparse.ArgumentParser(description="Tabulate BIST sweeps of the RTL and a netlist.")
    parser.add_argument("--rtl", type=Path, required=True, help="folder of the RTL sweep logs")
    parser.add_argument("--netlist", type=Path, required=True, help="folder of the netlist sweep logs")
    parser.add_argument("--rtl-name", required=True)
    parser.add_argument("--netlist-name", required=True)
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText fragment")
    args = parser.parse_args()

    problems = []
    sources = {"RTL": (args.rtl, args.rtl_name), "netlist": (args.netlist, args.netlist_name)}
    results = {}
    for label, (folder, _) in sources.items():
        logs = sweep(folder)
        if "none" not in logs:
            problems.append(f"{label}: no fault-free run in {folder}")
        if label == "RTL":
            for macro in MACROS:
                if macro not in logs:
                    problems.append(f"RTL: no run with a fault in {macro}")
        results[label] = {}
        for name, path in logs.items():
            if name != "none" and name not in MACROS:
                problems.append(f"{label}: {path.name} names no macro")
                continue
            runs, found = read_log(path)
            found += check_run(f"{label} {name}", 1, runs.get(1), None)
            found += check_run(f"{label} {name}", 2, runs.get(2), None if name == "none" else name)
            problems += [f"{path}: {problem}" for problem in found]
            results[label][name] = runs

    # Netlist and RTL must agree wherever both ran
    for name, runs in results.get("netlist", {}).items():
        reference = results["RTL"].get(name)
        if reference is None:
            continue
        for number in (1, 2):
            ours, theirs = runs.get(number), reference.get(number)
            if ours and theirs and (ours.cycles, ours.readback, ours.accesses) != (theirs.cycles, theirs.readback,
                                                                                  theirs.accesses):
                problems.append(f"netlist {name} run {number} differs from the RTL")

    # Run lengths
    lines = []
    clean = {label: results[label].get("none", {}).get(1) for label in sources}
    rows = []
    for label, (folder, source_name) in sources.items():
        run = clean[label]
        cycles = f"{run.cycles:,}" if run and run.cycles is not None else "none"
        readback = f"0x{run.readback:04X}" if run and isinstance(run.readback, int) else "none"
        faults = sorted((name for name in results[label] if name != "none"), key=MACROS.index)
        rows.append([source_name, cycles, f"{LIMIT:,}", readback, str(len(faults))])
    lines.append("The fault-free run of each source is listed below. Its length is counted from the first "
                 "cycle after reset with ``bist_mode`` high to the rise of ``bist_done``, and ``BIST_PASS`` "
                 "is read back over configuration packets after the run.")
    lines.append("")
    lines.append(table(["Source", "Cycles", "Limit", "BIST_PASS", "Fault runs"], rows))
    lines.append("")

    # One row per macro
    netlist_faults = [name for name in MACROS if name in results["netlist"]]
    rows = []
    for index, macro in enumerate(MACROS):
        name, expected = march(macro)
        runs = results["RTL"].get(macro, {})
        first, second = runs.get(1), runs.get(2)
        accesses = first.accesses.get(macro) if first else None
        last = f"{accesses[2] - first.start:,}" if accesses and first.start is not None else "none"
        bit = "none"
        plusargs = args.rtl / f"bist_{macro}.args"
        if plusargs.is_file() and (match := FAULT.search(plusargs.read_text())):
            bit = match.group(2)
        with_fault = f"0x{second.readback:04X}" if second and isinstance(second.readback, int) else "none"
        netlist_runs = results["netlist"].get(macro)
        if netlist_runs is None:
            netlist_text = "not run"
        elif netlist_runs.get(2) and second and netlist_runs[2].readback == second.readback:
            netlist_text = f"0x{netlist_runs[2].readback:04X}"
        else:
            netlist_text = "differs"
        rows.append([f"``{macro}``", name, f"{accesses[0]:,}" if accesses else "none", last, bit,
                     flag(first.readback if first else None, index),
                     flag(second.readback if second else None, index), with_fault, netlist_text])
    lines.append("The stuck-bit runs are listed below, one macro in each. Each run is the bench's "
                 "``bist`` test: a fault-free BIST run and readback, then a stuck-at-one read bit in the "
                 "named macro from cycle 27,000 on, a second BIST run and a second readback. Accesses and "
                 "the cycle of the last access are those of the fault-free run. The flag columns give the "
                 "macro's own bit of ``BIST_PASS`` (RTL), and the last columns the whole register after "
                 "the faulty run, in which bit 15 marks an ended run.")
    lines.append("")
    lines.append(table(["Macro", "March", "Accesses", "Last access", "Stuck bit", "Flag without fault",
                        "Flag with fault", "BIST_PASS (RTL)", "BIST_PASS (netlist)"], rows))
    lines.append("")
    lengths = sorted({run.cycles for runs in results.values() for pair in runs.values() for run in pair.values()
                      if run.cycles is not None})
    count = sum(len(pair) for runs in results.values() for pair in runs.values())
    if len(lengths) == 1:
        lines.append(f"Every one of the {count} BIST runs, with or without a fault, took {lengths[0]:,} cycles. "
                     "The netlist gave the same run lengths, access counts and readbacks as the RTL in every "
                     "run, which the report checks.")
        lines.append("")
    if netlist_faults == MACROS:
        lines.append("The netlist ran the fault-free test and the stuck-bit test of all 15 macros.")
    else:
        done = ", ".join(f"``{name}``" for name in netlist_faults) or "none"
        lines.append(f"The netlist ran the fault-free test and the stuck-bit tests of {done}. "
                     "The others were not run on it.")
    lines.append("")

    for problem in problems:
        print(f"bist_report: {problem}")
    verdict = "BIST REPORT FAIL" if problems else "BIST REPORT PASS"
    if not problems:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(wrap(line) for line in lines))
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
