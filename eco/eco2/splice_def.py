#!/usr/bin/env python3
# ============================================================================
# splice_def.py : put routed changed nets into the patched DEF
# ============================================================================

import argparse
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ROUTING_WORDS = {"(", ")", "*", "+", "NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}


class SpliceError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------


def read_lines(path):
    # latin-1 and newline="" keep every byte, line ends included
    try:
        with open(path, encoding="latin-1", newline="") as handle:
            return handle.readlines()
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")


def parse_sections(path, lines):
    """Statements of each section as name -> (first line, last line)."""
    sections = {}
    current = None
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        words = text.split()
        if current is None:
            if words and words[0] in SECTIONS and text.endswith(";"):
                current = words[0]
                if current in sections:
                    raise SpliceError(f"{path}: section {current} appears twice")
                sections[current] = {}
            continue
        if text == f"END {current}":
            if start is not None:
                raise SpliceError(f"{path}: {current} ends inside a statement at line {index + 1}")
            current = None
            continue
        if start is None:
            if not text:
                continue
            if not text.startswith("- ") or len(words) < 2:
                raise SpliceError(f"{path}: line {index + 1} of {current} starts no statement")
            start = index
        if text.endswith(";"):
            name = lines[start].split()[1]
            if name in sections[current]:
                raise SpliceError(f"{path}: {current} holds {name} twice")
            sections[current][name] = (start, index)
            start = None
    if current is not None:
        raise SpliceError(f"{path}: section {current} has no end")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise SpliceError(f"{path}: no {section} section")
    return sections


def statement(lines, span):
    return "".join(lines[span[0]:span[1] + 1])


def split_net(text):
    """Net statement as (attributes, routing tokens), where the attributes
    hold the sorted connections and every other token outside the routing."""
    tokens = text.replace(";", " ").split()[1:]
    connections = []
    attributes = []
    routing = []
    index = 1
    in_routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(" and not in_routing:
            close = tokens.index(")", index)
            connections.append(" ".join(tokens[index + 1:close]))
            index = close + 1
            continue
        if token == "+":
            in_routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTING_KEYWORDS
        (routing if in_routing else attributes).append(token)
        index += 1
    return (tokens[0], tuple(sorted(connections)), tuple(attributes)), routing


def via_names(routing):
    """Names of the vias placed in regular net routing, which follow a point
    or a mask number."""
    names = set()
    for position, token in enumerate(routing):
        if token in ROUTING_WORDS or token.lstrip("-").isdigit() or position == 0:
            continue
        if routing[position - 1] == ")" or (position > 1 and routing[position - 2] == "MASK"):
            names.add(token)
    return names


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------


def read_net_list(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle]
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        raise SpliceError(f"{path} names no net")
    if len(set(names)) != len(names):
        raise SpliceError(f"{path} names a net twice")
    return names


def read_tap_list(path):
    """Tapped nets as name -> pins kept in the scratch session."""
    taps = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) < 5 or len(fields) % 2 == 0:
                    raise SpliceError(f"{path}: {fields[0]} needs an anchor pin and at least one new pin")
                if fields[0] in taps:
                    raise SpliceError(f"{path} names {fields[0]} twice")
                escape = str.maketrans({"[": "\\[", "]": "\\]"})
                taps[fields[0]] = [f"{fields[i].translate(escape)} {fields[i + 1]}" for i in range(1, len(fields), 2)]
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")
    return taps


def branch_of(name, patched_text, routed_text, pins):
    """Patched statement of a tapped net with the scratch routing appended
    to its own as further segments."""
    patched_attributes, patched_routing = split_net(patched_text)
    routed_attributes, routing = split_net(routed_text)
    if not patched_routing:
        raise SpliceError(f"tapped net {name} has no routing of its own")
    if not routing or routing[:2] != ["+", "ROUTED"]:
        raise SpliceError(f"tapped net {name} has no new routing")
    if set(routed_attributes[1]) != set(pins) or not set(pins) <= set(patched_attributes[1]):
        raise SpliceError(f"tapped net {name} was routed to other pins than its anchor and new pins")
    if routed_attributes[2] != patched_attributes[2]:
        raise SpliceError(f"tapped net {name} differs in attributes between the two DEFs")
    words = patched_text.replace(";", " ; ").split()
    routing_at = words.index("ROUTED")
    if any(word == "+" for word in words[routing_at:]):
        raise SpliceError(f"tapped net {name} has attributes after its routing")

    # The branch starts on the anchor pin, where the net has its via already.
    # A via that the net holds at the same point is left out of the branch,
    # since two cuts in one place break the cut rules.
    own = segments(patched_routing[2:])
    own_vias = {(segment[0], tuple(segment[1:5]), segment[5]) for segment in own
                if len(segment) == 6 and segment[1] == "("}
    own_wires = [wire for wire in map(straight, own) if wire]
    kept = []
    for segment in segments(routing[2:]):
        if tuple(segment) in {tuple(item) for item in own}:
            continue
        wire = straight(segment)
        if wire and any(covers(outer, wire) for outer in own_wires):
            continue
        if len(segment) >= 6 and segment[-5] == "(" and segment[-2] == ")" and \
                (segment[0], tuple(segment[-5:-1]), segment[-1]) in own_vias:
            segment = segment[:-1] if len(segment) > 6 else []
        if segment:
            kept.append(segment)
    if not kept:
        raise SpliceError(f"tapped net {name} gains no wiring")
    end = patched_text.rstrip().rfind(";")
    branch = "".join("\n      NEW " + " ".join(segment) for segment in kept)
    return patched_text[:end].rstrip() + branch + " ;" + patched_text[end + 1:], routing


def straight(segment):
    """A plain wire between two points as (layer, x1, y1, x2, y2), else None."""
    if len(segment) != 9 or segment[1] != "(" or segment[4] != ")" or segment[5] != "(" or segment[8] != ")":
        return None
    try:
        x1, y1 = int(segment[2]), int(segment[3])
        x2 = x1 if segment[6] == "*" else int(segment[6])
        y2 = y1 if segment[7] == "*" else int(segment[7])
    except ValueError:
        return None
    return segment[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def covers(outer, inner):
    """A wire that lies along another of the same layer, within its ends."""
    return (outer[0] == inner[0] and outer[1] <= inner[1] and inner[3] <= outer[3]
            and outer[2] <= inner[2] and inner[4] <= outer[4]
            and (outer[2] == outer[4] == inner[2] or outer[1] == outer[3] == inner[1]))


def segments(tokens):
    """Routing tokens cut into segments at each NEW."""
    result = [[]]
    for token in tokens:
        if token == "NEW":
            result.append([])
        else:
            result[-1].append(token)
    return [segment for segment in result if segment]


def splice(patched_path, routed_path, names, taps):
    patched = read_lines(patched_path)
    routed = read_lines(routed_path)
    patched_sections = parse_sections(patched_path, patched)
    routed_sections = parse_sections(routed_path, routed)

    # Changed nets: in both DEFs, with one connectivity, routed only in the
    # scratch DEF
    replacement = {}
    used_vias = set()
    for name in names:
        span = patched_sections["NETS"].get(name)
        if span is None:
            raise SpliceError(f"net {name} is not among the nets of {patched_path}")
        patched_attributes, patched_routing = split_net(statement(patched, span))
        if patched_routing:
            raise SpliceError(f"net {name} already has routing in {patched_path}")
        routed_span = routed_sections["NETS"].get(name)
        if routed_span is None:
            raise SpliceError(f"net {name} is not among the nets of {routed_path}")
        routed_text = statement(routed, routed_span)
        routed_attributes, routing = split_net(routed_text)
        if not routing:
            raise SpliceError(f"net {name} has no routing in {routed_path}")
        if routed_attributes != patched_attributes:
            raise SpliceError(f"net {name} differs in connections or attributes between the two DEFs")
        replacement[span[0]] = (span[1], routed_text)
        used_vias |= via_names(routing)

    # Tapped nets: their routing and a branch from the scratch DEF
    for name, pins in taps.items():
        if name in names:
            raise SpliceError(f"net {name} is listed both whole and tapped")
        span = patched_sections["NETS"].get(name)
        routed_span = routed_sections["NETS"].get(name)
        if span is None or routed_span is None:
            raise SpliceError(f"tapped net {name} is not among the nets of both DEFs")
        text, routing = branch_of(name, statement(patched, span), statement(routed, routed_span), pins)
        replacement[span[0]] = (span[1], text)
        used_vias |= via_names(routing)

    # Cells and pins must not move in the scratch session
    for section in ("COMPONENTS", "PINS"):
        ours = patched_sections[section]
        theirs = routed_sections[section]
        if ours.keys() != theirs.keys():
            raise SpliceError(f"{section} of {routed_path} holds other names than {patched_path}")
        for name, span in ours.items():
            if statement(patched, span) != statement(routed, theirs[name]):
                raise SpliceError(f"{section} entry {name} differs in {routed_path}")

    # Vias that the scratch DEF defines must be defined alike in the patched
    for via in sorted(used_vias):
        routed_via = routed_sections.get("VIAS", {}).get(via)
        if routed_via is None:
            continue
        patched_via = patched_sections.get("VIAS", {}).get(via)
        if patched_via is None or statement(patched, patched_via) != statement(routed, routed_via):
            raise SpliceError(f"via {via} of the routed nets is not defined alike in {patched_path}")

    output = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, text = replacement[index]
            output.append(text)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    return patched, patched_sections, "".join(output)


def changed_lines(sections, changed):
    lines = set()
    for name in changed:
        first, last = sections["NETS"][name]
        lines.update(range(first, last + 1))
    return lines


def check_output(patched, patched_sections, out_path, text, names):
    """Everything but the changed nets' statements as in the patched DEF."""
    lines = text.splitlines(keepends=True)
    sections = parse_sections(out_path, lines)
    changed = set(names)
    for section, statements in patched_sections.items():
        ours = sections.get(section, {})
        if ours.keys() != statements.keys():
            raise SpliceError(f"{section} of the spliced DEF holds other names")
        for name, span in statements.items():
            if section == "NETS" and name in changed:
                continue
            if statement(lines, ours[name]) != statement(patched, span):
                raise SpliceError(f"{section} entry {name} changed in the splice")
    skip = changed_lines(patched_sections, changed)
    outside = [line for index, line in enumerate(patched) if index not in skip]
    skip = changed_lines(sections, changed)
    spliced = [line for index, line in enumerate(lines) if index not in skip]
    if outside != spliced:
        raise SpliceError("lines outside the changed nets differ after the splice")


def main():
    parser = argparse.ArgumentParser(
        description="Take the routing of the listed nets from a routed scratch DEF into the patched DEF.")
    parser.add_argument("patched", help="patched DEF, the listed nets without routing")
    parser.add_argument("routed", help="routed scratch DEF")
    parser.add_argument("nets", help="file of net names, one a line")
    parser.add_argument("--tap", help="tapped nets: name, anchor cell and pin, new cells and pins")
    parser.add_argument("--out", required=True, help="spliced DEF")
    args = parser.parse_args()

    try:
        names = read_net_list(args.nets)
        taps = read_tap_list(args.tap) if args.tap else {}
        patched, patched_sections, text = splice(args.patched, args.routed, names, taps)
        check_output(patched, patched_sections, args.out, text, names + list(taps))
    except SpliceError as error:
        print(f"splice_def: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)
    print(f"splice_def: {len(names)} nets routed whole and {len(taps)} tapped, spliced into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
