#!/usr/bin/env python3
# ==============================================================================
# macro_abstract.py : macro LEF with M4 pulled back from the pins
# ==============================================================================

import argparse
import re
import sys

RECT = re.compile(r"(RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;)")


def macro_size(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit("macro_abstract: no SIZE")
    return float(size.group(1)), float(size.group(2))


def layer_rects(body, layer):
    """Yield the RECT matches of body that lie on layer."""
    current = None
    for token in re.finditer(r"LAYER\s+(\S+)\s*;|" + RECT.pattern, body):
        if token.group(1):
            current = token.group(1)
        elif current == layer:
            yield token


def signal_pin_edge(text, layer, width, height):
    """Return the side ('left', 'right', 'bottom' or 'top') that holds every signal pin."""
    sides = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for rect in layer_rects(body, layer):
            x1, y1, x2, y2 = (float(rect.group(i)) for i in range(3, 7))
            if x1 == 0.0:
                sides.add("left")
            elif x2 == width:
                sides.add("right")
            elif y1 == 0.0:
                sides.add("bottom")
            elif y2 == height:
                sides.add("top")
            else:
                sides.add("inside")
    if len(sides) != 1 or "inside" in sides:
        sys.exit(f"macro_abstract: signal pins on {sorted(sides)}, expected one edge")
    return sides.pop()


# Turned by 90 degrees, the M4 enclosure of an access via runs along the pin
# edge. The kit's M4 obstruction covers the pins, and its M4 supply stripes end
# 0.024 um from that edge, so both are moved back to the margin.
def pull_back(body, layer, side, margin, width, height):
    """Move the pin-side end of every rect on layer in body to the margin."""
    count = 0
    pieces = []
    last = 0
    for rect in layer_rects(body, layer):
        x1, y1, x2, y2 = (float(rect.group(i)) for i in range(3, 7))
        if side == "left" and x1 < margin:
            x1 = margin
        elif side == "right" and x2 > width - margin:
            x2 = width - margin
        elif side == "bottom" and y1 < margin:
            y1 = margin
        elif side == "top" and y2 > height - margin:
            y2 = height - margin
        else:
            continue
        count += 1
        pieces.append(body[last:rect.start(3)])
        pieces.append(f"{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}")
        last = rect.end(6)
    pieces.append(body[last:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser(description="Macro LEF with M4 pulled back from the signal pins.")
    parser.add_argument("lef", help="kit LEF of the macro")
    parser.add_argument("output", help="LEF to write")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--margin", type=float, default=0.1, help="um from the pin edge")
    args = parser.parse_args()

    with open(args.lef) as source:
        text = source.read()
    width, height = macro_size(text)
    side = signal_pin_edge(text, args.layer, width, height)

    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        sys.exit("macro_abstract: no OBS section")
    body, obstructions = pull_back(obstruction.group(1), args.layer, side, args.margin, width, height)
    text = text[: obstruction.start(1)] + body + text[obstruction.end(1):]

    supplies = 0
    for net in ("VDD", "VSS"):
        pin = re.search(r"^\s*PIN\s+" + net + r"\n(.*?)^\s*END\s+" + net + r"\s*$", text, re.M | re.S)
        if not pin:
            sys.exit(f"macro_abstract: no {net} pin")
        body, count = pull_back(pin.group(1), args.layer, side, args.margin, width, height)
        text = text[: pin.start(1)] + body + text[pin.end(1):]
        supplies += count
    if obstructions == 0:
        sys.exit(f"macro_abstract: no {args.layer} obstruction reaches the {side} pin edge")

    with open(args.output, "w") as target:
        target.write(text)
    print(f"macro_abstract: {args.output}: {obstructions} obstruction and {supplies} supply shapes "
          f"on {args.layer} start {args.margin} um from the {side} pin edge")


if __name__ == "__main__":
    main()
