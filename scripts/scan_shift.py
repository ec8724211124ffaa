#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

CHAINS = 16
LENGTH_SPREAD = 0.05
EXTRA_CYCLES = 256
PERIOD_NS = 10
SIMULATE = "tools/sim_scan_shift.sh"

# Pins held in shift mode, the rest of the inputs stay at 0
SHIFT_INPUTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1}

TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>.)",
    re.DOTALL,
)


class ChainError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path, module):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self._read(path, module)

    # ------------------------------------------------------------------------
    # Statements
    # ------------------------------------------------------------------------
    def _read(self, path, module):
        tokens = []
        for match in TOKEN.finditer(path.read_text(errors="replace")):
            kind = match.lastgroup
            if kind == "space":
                continue
            text = match.group()
            if kind == "escaped":
                text = text[1:]
            tokens.append(text)

        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                statements.append(current + [token])
                current = []
            else:
                current.append(token)

        inside = False
        found = False
        for statement in statements:
            if not statement:
                continue
            if statement[0] == "module":
                inside = statement[1] == module
                found = found or inside
                if inside:
                    self._header(statement)
                continue
            if statement[-1] == "endmodule":
                inside = False
                continue
            if not inside:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self._declare(statement)
            elif head == "assign":
                self._assign(statement)
            else:
                self._instance(statement)
        if not found:
            raise ChainError(f"no module {module} in {path}")

    def _header(self, statement):
        # ANSI headers declare the ports in place
        group = []
        for token in statement[3:-1]:
            if token in ("input", "output", "inout") and group:
                self._declare(group)
                group = []
            if token == "," and group and group[0] in ("input", "output", "inout"):
                continue
            group.append(token)
        if group and group[0] in ("input", "output", "inout"):
            self._declare(group)

    def _declare(self, statement):
        position = 1
        while position < len(statement) and statement[position] in ("wire", "logic", "reg", "signed"):
            position += 1
        span = None
        if position < len(statement) and statement[position] == "[":
            span = (int(statement[position + 1]), int(statement[position + 3]))
            position += 5
        for name in statement[position:]:
            if name == ",":
                continue
            if span:
                self.ranges[name] = span
            if statement[0] in ("input", "output", "inout"):
                self.ports[name] = (statement[0], span)

    # ------------------------------------------------------------------------
    # Expressions to single bits
    # ------------------------------------------------------------------------
    def _bits(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token.isdigit() and position + 1 < len(tokens) and tokens[position + 1] == "{":
                depth = 0
                end = position + 1
                while True:
                    depth += {"{": 1, "}": -1}.get(tokens[end], 0)
                    if depth == 0:
                        break
                    end += 1
                bits.extend(self._bits(tokens[position + 2:end]) * int(token))
                position = end + 1
                continue
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                bits.extend(constant_bits(token))
                position += 1
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    bits.extend(f"{token}[{index}]" for index in span_indices(high, low))
                    position += 6
                else:
                    bits.append(f"{token}[{tokens[position + 2]}]")
                    position += 4
                continue
            if token in self.ranges:
                high, low = self.ranges[token]
                bits.extend(f"{token}[{index}]" for index in span_indices(high, low))
            else:
                bits.append(token)
            position += 1
        return bits

    def _assign(self, statement):
        equals = statement.index("=")
        left = self._bits(statement[1:equals])
        right = self._bits(statement[equals + 1:])
        if len(left) == len(right):
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source)

    def _instance(self, statement):
        master = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        name = statement[position]
        body = statement[position + 2:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == "." and index + 2 < len(body):
                pin = body[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(body):
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self._bits(body[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)

    def find_drivers(self, models):
        for name, (master, pins) in self.instances.items():
            model = models.get(master) or models.get(re.sub(r"_(L|SL)$", "_R", master))
            if not model:
                continue
            directions = model[1]
            for pin, bits in pins.items():
                if directions.get(pin) == "output" and len(bits) == 1:
                    self.drivers[bits[0]] = (name, pin)


def span_indices(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]


# ============================================================================
# Chain trace
# ============================================================================
def cell_base(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def static_value(netlist, net, depth=0):
    """Value of a net in shift mode, or None where it is not constant."""
    if net in ("1'b0", "1'b1"):
        return int(net[-1])
    port = re.sub(r"\[\d+\]$", "", net)
    if port in SHIFT_INPUTS and netlist.ports.get(port, ("",))[0] == "input":
        return SHIFT_INPUTS[port]
    driver = netlist.drivers.get(net)
    if driver is None or depth > 50:
        return None
    if driver[0] == "assign":
        return static_value(netlist, driver[1], depth + 1)
    master, pins = netlist.instances[driver[0]]
    base = cell_base(master)
    if base.startswith("TIEHI"):
        return 1
    if base.startswith("TIELO"):
        return 0
    source = pins.get("A", [])
    if len(source) != 1:
        return None
    if re.match(r"(BUF|HB)", base):
        return static_value(netlist, source[0], depth + 1)
    if re.match(r"(INV|CKINV)", base):
        value = static_value(netlist, source[0], depth + 1)
        return None if value is None else 1 - value
    return None


def trace_chain(netlist, chain):
    """Flops from scan_in to scan_out, and whether the chain inverts."""
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inverts = 0
    visited = set()
    while net != start:
        if net in visited:
            raise ChainError(f"chain {chain}: loop at net {net}")
        visited.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ChainError(f"chain {chain}: net {net} has no driver, after {len(flops)} flops")
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver
        master, pins = netlist.instances[name]
        base = cell_base(master)
        if base.startswith("SDF"):
            flops.append(plain_name(name))
            inverts ^= pin == "QN"
            net = pin_net(pins, "SI", chain, name)
        elif re.match(r"(BUF|HB)", base):
            net = pin_net(pins, "A", chain, name)
        elif re.match(r"(INV|CKINV)", base):
            inverts ^= 1
            net = pin_net(pins, "A", chain, name)
        elif re.match(r"(AND2|OR2|NAND2|NOR2)x", base):
            net, inverts = through_gate(netlist, chain, name, base, pins, inverts)
        else:
            raise ChainError(f"chain {chain}: net {net} is driven by {master} {name}, which the trace does not pass")
    flops.reverse()
    return flops, inverts


def pin_net(pins, pin, chain, name):
    bits = pins.get(pin, [])
    if len(bits) != 1:
        raise ChainError(f"chain {chain}: pin {pin} of {name} is not connected to one net")
    return bits[0]


def through_gate(netlist, chain, name, base, pins, inverts):
    values = {pin: static_value(netlist, bits[0]) for pin, bits in pins.items() if pin in ("A", "B") and len(bits) == 1}
    open_pins = [pin for pin, value in values.items() if value is None]
    if len(values) != 2 or len(open_pins) != 1:
        raise ChainError(f"chain {chain}: gate {name} has no single data input in shift mode")
    side = values["B" if open_pins[0] == "A" else "A"]
    passing = {"AND2": 1, "NAND2": 1, "OR2": 0, "NOR2": 0}[base.split("x")[0]]
    if side != passing:
        raise ChainError(f"chain {chain}: gate {name} is held constant in shift mode")
    if base.startswith("N"):
        inverts ^= 1
    return pins[open_pins[0]][0], inverts


def plain_name(name):
    # DEF and some writers escape brackets inside names, the netlist does not
    return name.replace("\\", "")


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) < 3:
            raise ChainError(f"{path}:{number}: expected CHAIN POSITION INSTANCE")
        chain, position, instance = int(fields[0]), int(fields[1]), plain_name(fields[2])
        chains.setdefault(chain, {})
        if position in chains[chain]:
            raise ChainError(f"{path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = instance
    order = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise ChainError(f"{path}: chain {chain} positions are not 0 to {len(positions) - 1}")
        order[chain] = [positions[index] for index in range(len(positions))]
    return order


# ============================================================================
# Bench
# ============================================================================
def write_bench(path, netlist, patterns):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for name, (direction, span) in netlist.ports.items():
        width = f"[{span[0]}:{span[1]}] " if span else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"    {kind:<6}{width}{name};")
    lines.append("")
    lines.append("    ccpe dut (")
    connections = [f"        .{name} ({name})" for name in netlist.ports]
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")
    lines.append("    logic [15:0] pattern [%d];" % len(patterns))
    lines.append("")
    lines.append("    initial begin")
    lines.append("        clk = 1'b0;")
    lines.append(f"        forever #{PERIOD_NS / 2} clk = ~clk;")
    lines.append("    end")
    lines.append("")
    lines.append("    initial begin")
    for name, (direction, span) in netlist.ports.items():
        if direction == "input" and name not in ("clk", "scan_in"):
            lines.append(f"        {name} = {SHIFT_INPUTS.get(name, 0)};")
    for cycle, word in enumerate(patterns):
        lines.append(f"        pattern[{cycle}] = 16'h{word:04x};")
    lines.append("        scan_in = pattern[0];")
    lines.append(f"        for (int cycle = 0; cycle < {len(patterns)}; cycle++) begin")
    lines.append("            @(negedge clk);")
    lines.append("            $display(\"SHIFT %0d %b\", cycle, scan_out);")
    lines.append(f"            scan_in = pattern[(cycle + 1) % {len(patterns)}];")
    lines.append("        end")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def measure(outputs, patterns, chain):
    """Shift depth and inversion at which scan_out repeats scan_in, else None."""
    cycles = len(outputs)
    found = []
    for depth in range(0, cycles - EXTRA_CYCLES // 2):
        first = outputs[depth][15 - chain]
        if first not in "01":
            continue
        inversion = int(first) ^ ((patterns[0] >> chain) & 1)
        matched = True
        for cycle in range(depth, cycles):
            bit = outputs[cycle][15 - chain]
            expected = ((patterns[cycle - depth] >> chain) & 1) ^ inversion
            if bit not in "01" or int(bit) != expected:
                matched = False
                break
        if matched:
            found.append((depth + 1, inversion))
    return found[0] if len(found) == 1 else None


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain.")
    parser.add_argument("netlist", type=Path, help="scan-stitched netlist")
    parser.add_argument("chains", type=Path, help="chain order: CHAIN POSITION INSTANCE per line")
    parser.add_argument("--out", type=Path, default=Path("build/ccpe/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    netlist_path = args.netlist.resolve()
    chains_path = args.chains.resolve()
    out = args.out if args.out.is_absolute() else Path.cwd() / args.out
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # Netlist and chain file
    try:
        order = read_chain_file(chains_path)
        netlist = Netlist(netlist_path, "ccpe")
        models = cell_models.read_models(cell_models.model_dir())[1]
        netlist.find_drivers(models)
    except (ChainError, OSError, ValueError, IndexError) as error:
        print(f"scan_shift: {error}")
        print("SCAN FAIL")
        return 1
    for port in ("clk", "scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in netlist.ports:
            print(f"scan_shift: the netlist has no port {port}")
            print("SCAN FAIL")
            return 1

    # Trace each chain and compare with the file
    traced = {}
    for chain in range(CHAINS):
        if chain not in order:
            problems.append(f"chain {chain}: missing from {args.chains}")
        try:
            traced[chain] = trace_chain(netlist, chain)
        except ChainError as error:
            problems.append(str(error))
            continue
        listed = order.get(chain, [])
        flops = traced[chain][0]
        if flops != listed:
            position = next((index for index, pair in enumerate(zip(flops, listed)) if pair[0] != pair[1]),
                            min(len(flops), len(listed)))
            problems.append(f"chain {chain}: netlist and chain file differ at position {position} "
                            f"({len(flops)} flops traced, {len(listed)} listed)")
    extra = sorted(set(order) - set(range(CHAINS)))
    if extra:
        problems.append(f"chain file names chains {extra} beyond 0 to {CHAINS - 1}")
    stitched = {flop for flops, _ in traced.values() for flop in flops}
    loose = [name for name, (master, _) in netlist.instances.items()
             if cell_base(master).startswith("SDF") and plain_name(name) not in stitched]
    if loose:
        problems.append(f"{len(loose)} scan flops lie on no chain, first {loose[0]}")

    # Simulate
    longest = max([len(flops) for flops in order.values()] + [len(flops) for flops, _ in traced.values()] + [1])
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(16) for _ in range(longest + EXTRA_CYCLES)]
    bench = out / "scan_shift_tb.sv"
    write_bench(bench, netlist, patterns)
    log = out / "shift.log"
    if log.exists():
        log.unlink()
    try:
        result = subprocess.run([SIMULATE, str(out), str(netlist_path), str(bench)], cwd=root,
                                timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    outputs = []
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] == "SHIFT":
                outputs.append(fields[2].lower())
    if status != 0 or len(outputs) != len(patterns):
        problems.append(f"simulation ended with {status} after {len(outputs)} of {len(patterns)} cycles, log {log}")

    # Lengths and inversion
    measured = {}
    if len(outputs) == len(patterns):
        for chain in range(CHAINS):
            measured[chain] = measure(outputs, patterns, chain)
    print(f"scan_shift: {CHAINS} chains, {len(patterns)} shift cycles at {PERIOD_NS} ns, seed {args.seed}")
    print(f"    {'Chain':<7}{'Listed':>8}{'Traced':>8}{'Shifted':>9}{'Inverts':>9}  Result")
    lengths = []
    for chain in range(CHAINS):
        listed = len(order.get(chain, []))
        trace = traced.get(chain)
        shifted = measured.get(chain)
        result = "ok"
        if shifted is None:
            result = "no match"
            problems.append(f"chain {chain}: scan_out never repeats scan_in")
        else:
            lengths.append(shifted[0])
            if shifted[0] != listed or (trace and shifted[0] != len(trace[0])):
                result = "length"
                problems.append(f"chain {chain}: shifted {shifted[0]} stages, {listed} listed")
            elif trace and shifted[1] != trace[1]:
                result = "polarity"
                problems.append(f"chain {chain}: inversion differs from the netlist")
        traced_text = str(len(trace[0])) if trace else "-"
        shifted_text = str(shifted[0]) if shifted else "-"
        inverts_text = ("yes" if trace[1] else "no") if trace else "-"
        print(f"    {chain:<7}{listed:>8}{traced_text:>8}{shifted_text:>9}{inverts_text:>9}  {result}")

    # Balance
    if lengths:
        mean = sum(lengths) / len(lengths)
        worst = max(abs(length - mean) / mean for length in lengths)
        print(f"scan_shift: mean length {mean:.1f}, widest {100 * worst:.1f}% from the mean, limit {100 * LENGTH_SPREAD:.0f}%")
        for chain in range(CHAINS):
            shifted = measured.get(chain)
            if shifted and abs(shifted[0] - mean) > LENGTH_SPREAD * mean:
                problems.append(f"chain {chain}: {shifted[0]} stages is outside {100 * LENGTH_SPREAD:.0f}% of the mean {mean:.1f}")

    for problem in problems:
        print(f"scan_shift: {problem}")
    print("SCAN FAIL" if problems else "SCAN PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
