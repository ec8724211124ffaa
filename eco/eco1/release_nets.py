#!/usr/bin/env python3
# ============================================================================
# release_nets.py : find the receive unit's header release in a netlist
# ============================================================================
"""Find the nets of a routed ccpe netlist that carry the header-row release.

Synthesis keeps register names but not net names, so the release term
free_valid[0] = link_fall && header_held is found by its function. Every
combinational net is simulated on random register and port values, nets whose
signature equals the term (or its complement) are kept, and each is then
proved on every assignment of its support. The header_held and flit_valid
terms, which the new release reads, are found and proved the same way.
"""

import argparse
import gzip
import random
import re
import sys

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def read_liberty_functions(paths):
    """Output pin functions and pin directions of every combinational cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body_start = match.end()
            depth = 1
            index = body_start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[body_start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body[:pin_body.find("timing")] if "timing" in pin_body else pin_body
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(expression):
    """Liberty Boolean expression to a Python expression over pin names."""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "0", text)
    return compile(text.strip(), expression, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith(("wire", "input", "output", "(")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        instances.append((master, name.lstrip("\\").strip(), pins))
    return instances, assigns


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="ccpe")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--tcl", help="file of Tcl settings for the ECO script")
    args = parser.parse_args()

    cells = read_liberty_functions(args.lib)
    instances, assigns = read_netlist(args.netlist, args.top)
    width = args.patterns
    ones = (1 << width) - 1
    generator = random.Random(1)

    # Sources: register outputs, macro outputs and ports get random values
    value = {"1'b0": 0, "1'b1": ones}
    drivers = {}
    gates = []
    registers = {}
    for master, name, pins in instances:
        library = cells.get(master)
        if library is None or master.startswith(("SDF", "DFF", "ICG", "fakeram", "fakereg")):
            if master.startswith(("SDF", "DFF")):
                registers[name] = pins
            for pin, net in pins.items():
                direction = library.get(pin, (None,))[0] if library else None
                if library is None or direction == "output":
                    drivers.setdefault(net, (master, name, pin))
            continue
        outputs = [(pin, compile_function(function)) for pin, (direction, function) in library.items()
                   if direction == "output" and function and pin in pins]
        if not outputs:
            continue
        inputs = [pin for pin, (direction, _) in library.items() if direction == "input" and pin in pins]
        for pin, _ in outputs:
            drivers[pins[pin]] = (master, name, pin)
        gates.append((master, name, pins, inputs, outputs))

    # Register outputs are independent random values
    for name, pins in registers.items():
        bits = generator.getrandbits(width)
        if "Q" in pins:
            value[pins["Q"]] = bits
        elif "QN" in pins:
            value[pins["QN"]] = ~bits & ones

    gate_by_output = {}
    for gate in gates:
        for pin, _ in gate[4]:
            gate_by_output[gate[2][pin]] = gate

    # Evaluate gates in dependency order
    consumers = {}
    for gate in gates:
        for pin in gate[3]:
            consumers.setdefault(gate[2][pin], []).append(gate)
    for left, right in assigns:
        if right in value:
            value[left] = value[right]

    def net_value(net):
        if net not in value:
            value[net] = generator.getrandbits(width)
        return value[net]

    known_outputs = {pins[pin] for _, _, pins, _, outputs in gates for pin, _ in outputs}
    order = []
    waiting = {}
    ready = []
    for gate in gates:
        count = sum(1 for pin in gate[3] if gate[2][pin] in known_outputs)
        waiting[id(gate)] = count
        if count == 0:
            ready.append(gate)
    while ready:
        gate = ready.pop()
        order.append(gate)
        for pin, _ in gate[4]:
            for consumer in consumers.get(gate[2][pin], []):
                waiting[id(consumer)] -= 1
                if waiting[id(consumer)] == 0:
                    ready.append(consumer)
    if len(order) != len(gates):
        sys.exit("combinational loop: %d of %d gates ordered" % (len(order), len(gates)))

    for master, name, pins, inputs, outputs in order:
        scope = {pin: net_value(pins[pin]) for pin in inputs}
        scope["ONES"] = ones
        for pin, code in outputs:
            value[pins[pin]] = eval(code, {}, scope) & ones

    # Register outputs by name, as true values
    def register_q(name):
        pins = registers[name]
        if "Q" in pins:
            return pins["Q"], value[pins["Q"]]
        return pins["QN"], ~value[pins["QN"]] & ones

    names = {}
    for wanted in ("link_was_ok", "net_link_up", "peer_up", "in_packet", "packet_drop", "in_valid", "in_cfg",
                   "packet_count[0]", "packet_count[1]"):
        found = [name for name in registers if name.startswith("u_ni_rx.%s$" % wanted)]
        if len(found) != 1:
            sys.exit("register u_ni_rx.%s: %d matches" % (wanted, len(found)))
        names[wanted] = found[0]
    q = {wanted: register_q(name)[1] for wanted, name in names.items()}

    link_ok = q["net_link_up"] & q["peer_up"]
    link_fall = ~link_ok & q["link_was_ok"] & ones
    header_held = q["in_packet"] & ~q["packet_drop"] & ones
    release = link_fall & header_held

    # Terms of the new release that the netlist holds already
    flit_valid = q["in_valid"] & link_ok & ~q["in_cfg"] & ones
    terms = {"header_held": header_held, "flit_valid": flit_valid}
    found_terms = {}
    for term, signature in terms.items():
        for net in sorted(value):
            if net in ("1'b0", "1'b1") or value[net] != signature:
                continue
            driver = gate_by_output.get(net)
            print("%s on %s, driven by %s" % (term, net, "%s (%s)" % (driver[1], driver[0])
                                               if driver else "a register or port"))
            found_terms.setdefault(term, net)
        if term not in found_terms:
            sys.exit("no net carries %s" % term)

    matches = [(net, value[net] == release) for net in value
               if value[net] in (release, ~release & ones) and net not in ("1'b0", "1'b1")]

    # Support of a net: the sources of its fan-in cone
    def support(net, limit=64):
        seen = set()
        sources = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            gate = gate_by_output.get(current)
            if gate is None:
                sources.add(current)
                if len(sources) > limit:
                    return None
                continue
            stack.extend(gate[2][pin] for pin in gate[3])
        return sources

    def evaluate_cone(net, assignment):
        cache = dict(assignment)

        def walk(current):
            if current in cache:
                return cache[current]
            if current in ("1'b0",):
                return 0
            if current in ("1'b1",):
                return 1
            master, name, pins, inputs, outputs = gate_by_output[current]
            scope = {pin: walk(pins[pin]) for pin in inputs}
            scope["ONES"] = 1
            for pin, code in outputs:
                if pins[pin] == current:
                    result = eval(code, {}, scope) & 1
            cache[current] = result
            return result
        return walk(net)

    q_net = {wanted: registers[name].get("Q") or registers[name]["QN"] for wanted, name in names.items()}
    q_inverted = {wanted: "Q" not in registers[name] for wanted, name in names.items()}

    # A net is proved to carry a term of the named registers when its cone
    # reads only those registers and agrees with the term on every
    # assignment of them
    def prove(net, wanted, term):
        sources = support(net)
        if sources is None or sources != set(q_net[w] for w in wanted):
            return False
        keys = sorted(sources)
        for code in range(1 << len(keys)):
            assignment = {key: (code >> index) & 1 for index, key in enumerate(keys)}
            bit = {w: assignment[q_net[w]] ^ int(q_inverted[w]) for w in wanted}
            if evaluate_cone(net, assignment) != int(bool(term(bit))):
                return False
        return True

    release_registers = ("link_was_ok", "net_link_up", "peer_up", "in_packet", "packet_drop")

    def release_term(bit):
        return not (bit["net_link_up"] and bit["peer_up"]) and bit["link_was_ok"] \
            and bit["in_packet"] and not bit["packet_drop"]

    proved = []
    for net, true_polarity in matches:
        if true_polarity:
            proof = prove(net, release_registers, release_term)
        else:
            proof = prove(net, release_registers, lambda bit: not release_term(bit))
        if proof:
            proved.append((net, true_polarity))
        else:
            print("candidate %s: not proved" % net)

    # The terms that the new release reads, proved the same way
    term_proofs = {
        "header_held": (("in_packet", "packet_drop"), lambda bit: bit["in_packet"] and not bit["packet_drop"]),
        "flit_valid": (("in_valid", "net_link_up", "peer_up", "in_cfg"),
                       lambda bit: bit["in_valid"] and bit["net_link_up"] and bit["peer_up"] and not bit["in_cfg"]),
    }
    for term, (wanted, function) in term_proofs.items():
        if not prove(found_terms[term], wanted, function):
            sys.exit("%s on %s is not proved" % (term, found_terms[term]))
        print("%s on %s proved on its %d registers" % (term, found_terms[term], len(wanted)))

    if not proved:
        sys.exit("no net carries the header release")

    drop_register = registers[names["packet_drop"]]
    for net, true_polarity in proved:
        driver = drivers.get(net)
        loads = [(name, pin) for master, name, pins, inputs, outputs in gates for pin in inputs if pins[pin] == net]
        loads += [(name, pin) for name, pins in registers.items() for pin in ("D", "SI") if pins.get(pin) == net]
        print("release %s %s driven by %s/%s (%s), %d loads" % (
            "true" if true_polarity else "inverted", net, driver[1], driver[2], driver[0], len(loads)))
        for load in loads:
            print("  load %s/%s" % load)

    true_nets = [net for net, true_polarity in proved if true_polarity]
    if len(true_nets) != 1 or len(proved) != 1:
        sys.exit("the release is carried by %d nets (%d in true polarity); the ECO expects one"
                 % (len(proved), len(true_nets)))

    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write("# Written by eco/eco1/release_nets.py from %s\n" % args.netlist)
            handle.write("set release_net_name     {%s}\n" % true_nets[0])
            handle.write("set header_held_net_name {%s}\n" % found_terms["header_held"])
            handle.write("set flit_valid_net_name  {%s}\n" % found_terms["flit_valid"])
            for wanted, name in names.items():
                handle.write("set register(%s) {%s}\n" % (wanted, name))


if __name__ == "__main__":
    main()
