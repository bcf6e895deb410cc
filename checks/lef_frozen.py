#!/usr/bin/env python3
# Usage: checks/lef_frozen.py [--reference FILE] LEF [OUTPUT]
#        checks/lef_frozen.py --write LEF REFERENCE LABEL

import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

REFERENCE = Path(__file__).parent / "frozen_abstract.txt"
DEFAULT_OUTPUT = Path("build/calpe_mpt/checks/lef_frozen.txt")
TOKEN = re.compile(r'"[^"]*"|\S+')
GRID = 1000  # coordinates are compared in nanometres


class Unparsed(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.items = []
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            line = line.split("#", 1)[0]
            self.items.extend((token, number) for token in TOKEN.findall(line))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise Unparsed("the file ends inside a statement")
        return self.items[self.index][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise Unparsed(f"line {self.line()}: '{expected}' expected, '{token}' found")
        self.index += 1
        return token

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1]

    def done(self):
        return self.index >= len(self.items)


def to_grid(text, where):
    try:
        value = Decimal(text) * GRID
    except InvalidOperation:
        raise Unparsed(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise Unparsed(f"{where}: {text} is off the 1 nm grid")
    return int(value)


def read_lef(path):
    tokens = Tokens(path)
    macro = None
    while not tokens.done():
        word = tokens.take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            tokens.statement()
        elif word == "UNITS":
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                    raise Unparsed(f"line {tokens.line()}: unit statement {' '.join(words)}")
            tokens.take("END")
            tokens.take("UNITS")
        elif word == "MACRO":
            if macro is not None:
                raise Unparsed(f"line {tokens.line()}: a second macro")
            macro = read_macro(tokens, tokens.take())
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
            if not tokens.done():
                raise Unparsed(f"line {tokens.line()}: text after END LIBRARY")
        else:
            raise Unparsed(f"line {tokens.line()}: statement {word}")
    if macro is None:
        raise Unparsed("no macro")
    return macro


def read_macro(tokens, name):
    macro = {"name": name, "origin": None, "size": None, "pins": {}, "shapes": set()}
    while True:
        word = tokens.take()
        where = f"line {tokens.line()}"
        if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            tokens.statement()
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                raise Unparsed(f"{where}: ORIGIN {' '.join(words)}")
            macro["origin"] = tuple(to_grid(value, where) for value in words)
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unparsed(f"{where}: SIZE {' '.join(words)}")
            macro["size"] = (to_grid(words[0], where), to_grid(words[2], where))
        elif word == "PIN":
            pin = tokens.take()
            if pin in macro["pins"]:
                raise Unparsed(f"{where}: pin {pin} a second time")
            macro["pins"][pin] = read_pin(tokens, pin, macro["shapes"])
        elif word == "OBS":
            read_geometry(tokens, None, set())
        elif word == "END":
            tokens.take(name)
            break
        else:
            raise Unparsed(f"{where}: macro statement {word}")
    if macro["size"] is None or macro["origin"] is None:
        raise Unparsed(f"macro {name} has no SIZE or no ORIGIN")
    return macro


def read_pin(tokens, pin, shapes):
    direction = use = None
    while True:
        word = tokens.take()
        if word == "DIRECTION":
            direction = " ".join(tokens.statement())
        elif word == "USE":
            use = " ".join(tokens.statement())
        elif word == "PORT":
            read_geometry(tokens, pin, shapes)
        elif word == "END":
            tokens.take(pin)
            break
        else:
            raise Unparsed(f"line {tokens.line()}: pin statement {word} in {pin}")
    if direction is None or use is None:
        raise Unparsed(f"pin {pin} has no DIRECTION or no USE")
    return (direction, use)


def read_geometry(tokens, pin, shapes):
    layer = None
    while True:
        word = tokens.take()
        where = f"line {tokens.line()}"
        if word == "LAYER":
            words = tokens.statement()
            if len(words) != 1:
                raise Unparsed(f"{where}: LAYER {' '.join(words)}")
            layer = words[0]
        elif word == "RECT":
            words = tokens.statement()
            if len(words) != 4 or layer is None:
                raise Unparsed(f"{where}: RECT {' '.join(words)}")
            box = tuple(to_grid(value, where) for value in words)
            shapes.add((pin, layer) + (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
        elif word == "END":
            return
        else:
            raise Unparsed(f"{where}: geometry statement {word}")


# REFERENCE FILE
# Microns with three decimals, one line for each pin and each pin shape.
def um(value):
    return f"{Decimal(value) / GRID:.3f}"


def reference_lines(macro):
    lines = [f"MACRO {macro['name']}",
             "ORIGIN " + " ".join(um(value) for value in macro["origin"]),
             "SIZE " + " ".join(um(value) for value in macro["size"])]
    for pin in sorted(macro["pins"]):
        direction, use = macro["pins"][pin]
        lines.append(f"PIN {pin} {direction} {use}")
    for shape in sorted(macro["shapes"]):
        lines.append(f"SHAPE {shape[0]} {shape[1]} " + " ".join(um(value) for value in shape[2:]))
    return lines


def read_reference(path):
    macro = {"name": None, "origin": None, "size": None, "pins": {}, "shapes": set()}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        where = f"{path} line {number}"
        if words[0] == "MACRO" and len(words) == 2:
            macro["name"] = words[1]
        elif words[0] in ("ORIGIN", "SIZE") and len(words) == 3:
            macro[words[0].lower()] = tuple(to_grid(value, where) for value in words[1:])
        elif words[0] == "PIN" and len(words) == 4:
            macro["pins"][words[1]] = (words[2], words[3])
        elif words[0] == "SHAPE" and len(words) == 7:
            macro["shapes"].add((words[1], words[2]) + tuple(to_grid(value, where) for value in words[3:]))
        else:
            raise Unparsed(f"{where} does not parse: {line}")
    if None in (macro["name"], macro["origin"], macro["size"]) or not macro["pins"]:
        raise Unparsed(f"{path} lacks the macro name, origin, size or pins")
    return macro


def write_reference(lef, reference, label):
    macro = read_lef(lef)
    digest = hashlib.sha256(lef.read_bytes()).hexdigest()
    lines = [f"# Frozen abstract of {label}, written by checks/lef_frozen.py --write from {lef} (sha256 {digest})"]
    lines += reference_lines(macro)
    reference.write_text("\n".join(lines) + "\n")
    print(f"lef_frozen: {len(macro['pins'])} pins and {len(macro['shapes'])} pin shapes written to {reference}")


def box_text(shape):
    return f"{shape[1]} ({um(shape[2])}, {um(shape[3])}) to ({um(shape[4])}, {um(shape[5])})"


def compare(lef, reference, output):
    frozen = read_reference(reference)
    macro = read_lef(lef)
    misses = []

    # OUTLINE
    if macro["name"] != frozen["name"]:
        misses.append(f"the macro is {macro['name']}, the frozen abstract's is {frozen['name']}")
    for key in ("origin", "size"):
        if macro[key] != frozen[key]:
            misses.append(f"{key} {' '.join(um(value) for value in macro[key])} differs from the frozen "
                          f"{' '.join(um(value) for value in frozen[key])}")

    # PINS
    missing = sorted(set(frozen["pins"]) - set(macro["pins"]))
    added = sorted(set(macro["pins"]) - set(frozen["pins"]))
    retyped = sorted(pin for pin in set(frozen["pins"]) & set(macro["pins"]) if frozen["pins"][pin] != macro["pins"][pin])
    for pin in missing[:10]:
        print(f"pin {pin} of the frozen abstract is missing")
    for pin in added[:10]:
        print(f"pin {pin} is not in the frozen abstract")
    for pin in retyped[:10]:
        print(f"pin {pin} is {' '.join(macro['pins'][pin])}, frozen as {' '.join(frozen['pins'][pin])}")
    if missing:
        misses.append(f"{len(missing)} of {len(frozen['pins'])} frozen pins are missing")
    if added:
        misses.append(f"{len(added)} pins are not in the frozen abstract")
    if retyped:
        misses.append(f"{len(retyped)} pins changed direction or use")

    # PIN SHAPES
    common = set(frozen["pins"]) & set(macro["pins"])
    lost = {shape for shape in frozen["shapes"] - macro["shapes"] if shape[0] in common}
    new = {shape for shape in macro["shapes"] - frozen["shapes"] if shape[0] in common}
    moved = sorted({shape[0] for shape in lost | new})
    for pin in moved[:10]:
        was = "; ".join(box_text(shape) for shape in sorted(lost) if shape[0] == pin) or "none"
        now = "; ".join(box_text(shape) for shape in sorted(new) if shape[0] == pin) or "none"
        print(f"pin {pin} shapes differ: frozen {was}, abstract {now}")
    if moved:
        misses.append(f"{len(moved)} of {len(common)} pins have shapes other than the frozen ones "
                      f"({len(lost)} frozen shapes lost, {len(new)} new), first {moved[0]}")

    figures = [("frozen_pins", len(frozen["pins"])), ("frozen_pin_shapes", len(frozen["shapes"])),
               ("abstract_pins", len(macro["pins"])), ("abstract_pin_shapes", len(macro["shapes"])),
               ("pins_missing", len(missing)), ("pins_added", len(added)),
               ("pins_retyped", len(retyped)), ("pins_with_other_shapes", len(moved))]
    for message in misses:
        print(f"MISS {message}")
    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w") as stream:
        for name, value in figures:
            stream.write(f"FIGURE {name} {value}\n")
            print(f"FIGURE {name} {value}")
    return not misses


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--write"]:
        if len(arguments) != 4:
            raise ValueError("usage: checks/lef_frozen.py --write LEF REFERENCE LABEL")
        write_reference(Path(arguments[1]), Path(arguments[2]), arguments[3])
        return True
    reference = REFERENCE
    if arguments[:1] == ["--reference"] and len(arguments) > 1:
        reference = Path(arguments[1])
        arguments = arguments[2:]
    if len(arguments) not in (1, 2):
        raise ValueError("usage: checks/lef_frozen.py [--reference FILE] LEF [OUTPUT]")
    lef = Path(arguments[0])
    output = Path(arguments[1]) if len(arguments) == 2 else DEFAULT_OUTPUT
    for path in (lef, reference):
        if not path.is_file():
            raise ValueError(f"can't read '{path}'")
    passed = compare(lef, reference, output)
    print(f"CHECK lef_frozen {'PASS' if passed else 'FAIL'}")
    return passed


if __name__ == "__main__":
    try:
        passed = main()
    except Exception as error:
        print(f"lef_frozen: {error}")
        print("CHECK lef_frozen FAIL")
        sys.exit(1)
    sys.exit(0 if passed else 1)
