#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models for simulating a gate netlist
# ============================================================================
import argparse
import os
import re
import sys
from pathlib import Path

CELL_PATTERN = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\\?\S+\s*\(", re.MULTILINE)
MODULE_PATTERN = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION_PATTERN = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)


def model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    for platform in (os.environ.get("PLATFORM_DIR"), os.path.join(flow_home, "platforms", "asap7")):
        if platform and (Path(platform) / "verilog" / "stdcell").is_dir():
            return Path(platform) / "verilog" / "stdcell"
    return Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"


def read_models(folder):
    # dff.v redefines a few flops without their timing, so only the PDK's
    # own files and the empty physical cells are taken
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    files.append(folder / "empty.v")
    modules = {}
    for path in files:
        text = path.read_text(errors="replace")
        for match in MODULE_PATTERN.finditer(text):
            name, header, body = match.groups()
            ports = [port.strip() for port in (header or "").split(",") if port.strip()]
            directions = {}
            for declaration in DIRECTION_PATTERN.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            modules[name] = (ports, directions)
    return files, modules


def wrapper(name, twin, ports, directions):
    lines = [f"module {name} ({', '.join(ports)});" if ports else f"module {name};"]
    for port in ports:
        lines.append(f"    {directions.get(port, 'input')} {port};")
    connections = ", ".join(f".{port}({port})" for port in ports)
    if ports:
        lines.append(f"    {twin} u_twin ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the list of cell models that a netlist needs.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("outdir", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"cell_models: no netlist {args.netlist}", file=sys.stderr)
        return 1
    folder = model_dir()
    files, modules = read_models(folder)
    if not modules:
        print(f"cell_models: no cell models in {folder}", file=sys.stderr)
        return 1

    # The PDK models its RVT cells alone, so every LVT and SLVT cell gets a
    # wrapper around its RVT twin, which has the same function and pins.
    used = sorted(set(CELL_PATTERN.findall(args.netlist.read_text(errors="replace"))))
    wrappers = []
    missing = []
    for name in used:
        if name in modules:
            continue
        twin = re.sub(r"_(L|SL)$", "_R", name)
        if re.match(r"(FILLER|DECAP|TAPCELL)", name) and twin not in modules:
            wrappers.append(f"module {name};\nendmodule")
        elif twin in modules:
            ports, directions = modules[twin]
            wrappers.append(wrapper(name, twin, ports, directions))
        else:
            missing.append(name)
    if missing:
        print(f"cell_models: no model for {len(missing)} cells: {' '.join(missing)}", file=sys.stderr)
        return 1

    args.outdir.mkdir(parents=True, exist_ok=True)
    wrapper_file = args.outdir / "cell_wrappers.v"
    wrapper_file.write_text("`timescale 1ns/10ps\n" + "\n\n".join(wrappers) + "\n")
    list_file = args.outdir / "cell_models.f"
    list_file.write_text("".join(f"{path}\n" for path in files) + f"{wrapper_file}\n")
    print(f"cell_models: {len(used)} cell types, {len(wrappers)} wrapped, list {list_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
