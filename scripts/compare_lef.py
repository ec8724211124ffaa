# ============================================================================
# compare_lef.py : two grades' LEF abstracts compared outside the outline
# ============================================================================

import argparse
import sys
from decimal import Decimal, InvalidOperation

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--grade", required=True)
args = parser.parse_args()


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------
# The words of the file with their line numbers, each semicolon a word of
# its own. Comments are dropped.
class Words:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as source:
            for line, text in enumerate(source, 1):
                for word in text.split("#", 1)[0].split():
                    if word.endswith(";") and word != ";":
                        self.words.append((word[:-1], line))
                        word = ";"
                    self.words.append((word, line))
        self.at = 0

    def fail(self, text, line=None):
        if line is None:
            line = self.words[min(self.at, len(self.words) - 1)][1] if self.words else 0
        raise Unreadable(f"{self.path} line {line}: {text}")

    def peek(self):
        return self.words[self.at][0] if self.at < len(self.words) else None

    def take(self):
        if self.at >= len(self.words):
            raise Unreadable(f"{self.path}: the file ends inside a block")
        self.at += 1
        return self.words[self.at - 1]

    # Words up to the semicolon, and the line where they start
    def statement(self):
        words = []
        line = None
        while True:
            word, at_line = self.take()
            line = at_line if line is None else line
            if word == ";":
                return words, line
            words.append(word)

    def end(self, name):
        word, line = self.take()
        if word != "END" or (name is not None and self.take()[0] != name):
            self.fail(f"expected 'END{'' if name is None else ' ' + name}'", line)


def number(word, words, line):
    try:
        value = Decimal(word)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        words.fail(f"'{word}' is not a number", line)
    return value


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Everything that a top's router and timer see outside the outline. The
# obstructions are skipped, and any statement not named here makes the file
# unreadable, so that nothing new passes unseen.
def read_abstract(path):
    words = Words(path)
    macros = []
    while words.peek() is not None:
        head = words.peek()
        if head == "MACRO":
            words.take()
            macros.append(read_macro(words, words.take()[0]))
        elif head == "UNITS":
            words.take()
            statement, line = words.statement()
            if statement[:2] != ["DATABASE", "MICRONS"] or len(statement) != 3:
                words.fail(f"unit statement '{' '.join(statement)}' is not read", line)
            words.end("UNITS")
        elif head == "END":
            words.end("LIBRARY")
        else:
            statement, line = words.statement()
            if len(statement) != 2 or statement[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR",
                                                           "NAMESCASESENSITIVE"):
                words.fail(f"statement '{' '.join(statement)}' is not read", line)

    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros where exactly one is expected")
    if not macros[0]["pins"]:
        raise Unreadable(f"{path}: macro {macros[0]['name']} has no pins")
    return macros[0]


def read_macro(words, name):
    macro = {"name": name, "pins": {}, "order": [], "ORIGIN": "0 0"}
    for key in ("CLASS", "FOREIGN", "SIZE", "SYMMETRY", "SITE"):
        macro[key] = "none"
    while True:
        head = words.peek()
        if head == "END":
            words.end(name)
            return macro
        if head == "PIN":
            words.take()
            pin = read_pin(words, words.take()[0])
            if pin["name"] in macro["pins"]:
                words.fail(f"pin {pin['name']} appears twice")
            macro["pins"][pin["name"]] = pin
            macro["order"].append(pin["name"])
            continue
        if head == "OBS":
            words.take()
            while words.peek() != "END":
                words.statement()
            words.end(None)
            continue
        statement, line = words.statement()
        key = statement[0] if statement else ""
        if key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and len(statement) > 1:
            macro[key] = " ".join(statement[1:])
        elif key == "ORIGIN" and len(statement) == 3:
            macro[key] = " ".join(format(number(word, words, line).normalize(), "f") for word in statement[1:])
        elif key == "SIZE" and len(statement) == 4 and statement[2] == "BY":
            macro[key] = " BY ".join(format(number(word, words, line).normalize(), "f") for word in statement[1::2])
        else:
            words.fail(f"macro statement '{' '.join(statement)}' is not read", line)


def read_pin(words, name):
    pin = {"name": name, "DIRECTION": "none", "USE": "none", "SHAPE": "none", "shapes": []}
    ports = 0
    while True:
        head = words.peek()
        if head == "END":
            words.end(name)
            return pin
        if head == "PORT":
            words.take()
            ports += 1
            layer = None
            while words.peek() != "END":
                statement, line = words.statement()
                key = statement[0] if statement else ""
                if key == "LAYER" and len(statement) == 2:
                    layer = statement[1]
                elif key in ("RECT", "POLYGON") and layer is not None:
                    values = tuple(number(word, words, line) for word in statement[1:])
                    if (key == "RECT" and len(values) != 4) or len(values) % 2 or len(values) < 4:
                        words.fail(f"shape '{' '.join(statement)}' is not read", line)
                    pin["shapes"].append((ports, layer, key, values))
                else:
                    words.fail(f"port statement '{' '.join(statement)}' is not read", line)
            words.end(None)
            continue
        statement, line = words.statement()
        key = statement[0] if statement else ""
        if key in ("DIRECTION", "USE", "SHAPE") and len(statement) > 1:
            pin[key] = " ".join(statement[1:])
        else:
            words.fail(f"pin statement '{' '.join(statement)}' is not read", line)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
faults = []


def fault(text):
    faults.append(text)
    print("FAIL", text)


def shape_text(shape):
    port, layer, kind, values = shape
    return f"port {port} {layer} {kind} {' '.join(str(value) for value in values)}"


try:
    reference = read_abstract(args.reference)
    grade = read_abstract(args.grade)
except (OSError, UnicodeDecodeError, Unreadable) as error:
    print("FAIL", error)
    print("lef compare: the abstracts could not be read, so nothing was compared")
    sys.exit(2)

for key in ("name", "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
    if reference[key] != grade[key]:
        fault(f"macro {key.lower()}: reference {reference[key]}, grade {grade[key]}")

missing = [name for name in reference["order"] if name not in grade["pins"]]
extra = [name for name in grade["order"] if name not in reference["pins"]]
for name in missing:
    fault(f"pin {name}: in the reference only")
for name in extra:
    fault(f"pin {name}: in the grade only")

common_reference = [name for name in reference["order"] if name in grade["pins"]]
common_grade = [name for name in grade["order"] if name in reference["pins"]]
for place, (first, second) in enumerate(zip(common_reference, common_grade)):
    if first != second:
        fault(f"pin order: pin {place} of those in both is {first} in the reference and {second} in the grade")
        break

supply_shapes = 0
for name in common_reference:
    ours = reference["pins"][name]
    theirs = grade["pins"][name]
    for key in ("DIRECTION", "USE"):
        if ours[key] != theirs[key]:
            fault(f"pin {name} {key.lower()}: reference {ours[key]}, grade {theirs[key]}")
    if ours["USE"] in ("POWER", "GROUND"):
        supply_shapes += len(ours["shapes"])
    left = list(theirs["shapes"])
    for shape in ours["shapes"]:
        if shape in left:
            left.remove(shape)
        else:
            fault(f"pin {name}: {shape_text(shape)} in the reference only")
    for shape in left:
        fault(f"pin {name}: {shape_text(shape)} in the grade only")

print(f"lef compare: {len(common_reference)} pins in both, {len(missing)} in the reference only, "
      f"{len(extra)} in the grade only, {supply_shapes} supply shapes, {len(faults)} faults")
sys.exit(1 if faults else 0)
