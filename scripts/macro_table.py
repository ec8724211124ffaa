#!/usr/bin/env python3
# ============================================================================
# macro_table.py : macro path slack table, func and bist apart
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

from rst_table import table, wrap

MACROS = ["u_imem", "u_dmem0", "u_dmem1", "u_dir0", "u_dir1", "u_dir2", "u_dir3",
          "u_pbuf0", "u_pbuf1", "u_pbuf2", "u_pbuf3", "u_pbuf4", "u_pbuf5", "u_pbuf6", "u_pbuf7"]
MODES = {"ccpe_func.sdc": "func", "ccpe_bist.sdc": "bist"}

COMMAND = re.compile(r"SDC_FILE=\S*?(ccpe_\w+\.sdc)\s+MACRO_OWN=(\d)")
SLACK = r"(-?[\d.]+|none)"
GATE_SLACK = r"(-?[\d.]+|none|held|stopped)"
ROW = re.compile(rf"^(u_\w+)\.u_macro\s+(\S+)" + rf"\s+{SLACK}" * 4 + rf"\s+{GATE_SLACK}" * 2 + r"\s*$")
VERDICT = "macro_paths: every macro path meets its target"


def read_log(path):
    """Rows of each mode's report, keyed by mode, and the verdicts seen."""
    reports = {}
    passed = {}
    mode = None
    for line in path.read_text(errors="replace").splitlines():
        if match := COMMAND.search(line):
            mode = MODES.get(match.group(1))
            own = match.group(2)
            if mode is None or own != ("1" if mode == "bist" else "0"):
                mode = None
                continue
            reports[mode] = {}
        elif mode and (match := ROW.match(line)):
            reports[mode][match.group(1)] = match.groups()[1:]
        elif mode and line.strip() == VERDICT:
            passed[mode] = True
    return reports, passed


def main():
    parser = argparse.ArgumentParser(description="Tabulate the macro path reports of func and bist.")
    parser.add_argument("log", type=Path, help="output of make macro-report")
    parser.add_argument("--name", required=True, help="run and database, for the text")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.log.is_file():
        print(f"macro_table: no log {args.log}")
        print("MACRO TABLE FAIL")
        return 1
    reports, passed = read_log(args.log)
    problems = []
    rows = []
    for mode in ("func", "bist"):
        if mode not in reports:
            problems.append(f"no {mode} report in {args.log}")
            continue
        if not passed.get(mode):
            problems.append(f"the {mode} report did not end with its pass line")
        for macro in MACROS:
            row = reports[mode].get(macro)
            if row is None:
                problems.append(f"{mode}: no row for {macro}")
                continue
            master, values = row[0], row[1:]
            # Only a gate enable can read held, when it is constant at 1, and
            # in bist the ownership flop must hold every one so
            for index, value in enumerate(values):
                if value == "held":
                    continue
                if mode == "bist" and index >= 4:
                    problems.append(f"{mode}: {macro} has a gate enable that is not held at 1 ({value})")
                elif value in ("none", "stopped") or float(value) < 0:
                    problems.append(f"{mode}: {macro} has slack {value}")
            rows.append([f"``{macro}``", mode, master, *values])

    worst = {}
    for row in rows:
        for index, kind in ((3, "input setup"), (4, "input hold"), (5, "output setup"), (7, "gate enable setup")):
            key = (row[1], kind)
            if re.fullmatch(r"-?[\d.]+", row[index]) and (key not in worst or float(row[index]) < worst[key][0]):
                worst[key] = (float(row[index]), row[0])

    lines = []
    lines.append(f"The macro paths of {args.name} are listed below in ps, as the worst slack over the slow "
                 "(SS) and fast (FF) corners with extracted parasitics. In ``func`` each collar's ownership "
                 "flop is held at 0, so the paths run through the collar muxes from the functional logic, and "
                 "in ``bist`` it is held at 1, so they run from the BIST controllers. The gate columns give the "
                 "slack at the enable pin of the macro's clock gate, or the worse of the two gates of a 128x64 "
                 "register file. In "
                 "``bist`` the ownership flop holds every gate enable at 1, so these have no timed path and "
                 "read held. The macros have typical timing views only, so **every figure here is an estimate**.")
    lines.append("")
    lines.append(table(["Macro", "Mode", "Master", "Input setup", "Input hold", "Output setup", "Output hold",
                        "Gate setup", "Gate hold"], rows))
    lines.append("")
    if worst:
        parts = []
        for mode in ("func", "bist"):
            for kind in ("input setup", "input hold", "output setup", "gate enable setup"):
                if (mode, kind) in worst:
                    value, macro = worst[(mode, kind)]
                    parts.append(f"{kind} in {mode} +{value:.1f} ps ({macro})")
        lines.append("The worst figures are " + ", ".join(parts[:-1]) + " and " + parts[-1] + ".")
        lines.append("")

    for problem in problems:
        print(f"macro_table: {problem}")
    if not problems:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(wrap(line) for line in lines))
    print("MACRO TABLE FAIL" if problems else "MACRO TABLE PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
