import argparse
import hashlib
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def number(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        raise LefError(f"{token!r} is not a number") from None
    if not value.is_finite():
        raise LefError(f"{token!r} is not a number")
    return value


def microns(value):
    return format(value.normalize(), "f")


class Tokens:
    def __init__(self, text):
        self.items = [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if not token.startswith("#")]
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise LefError("the file ends inside a statement or block")
        token = self.items[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.next() == name:
                return


def read_port(tokens, pin):
    shapes = []
    layer = None
    while (keyword := tokens.next()) != "END":
        words = tokens.statement()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4 or layer is None:
                raise LefError(f"pin {pin}: RECT {' '.join(words)} is not a rectangle on a layer")
            x0, y0, x1, y1 = (number(word) for word in words)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ("POLYGON", "PATH", "VIA"):
            raise LefError(f"pin {pin}: {keyword} shapes are not read, only RECT")
        elif keyword != "CLASS":
            raise LefError(f"pin {pin}: unknown port statement {keyword}")
    return shapes


def read_pin(tokens, name):
    pin = {"use": "SIGNAL", "ports": []}
    while True:
        keyword = tokens.next()
        if keyword == "END":
            if tokens.next() != name:
                raise LefError(f"pin {name} is not closed by END {name}")
            return pin
        if keyword == "PORT":
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement()
        if keyword == "USE":
            pin["use"] = words[0]


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "pins": {}}
    while True:
        keyword = tokens.next()
        if keyword == "END":
            if tokens.next() != name:
                raise LefError(f"macro {name} is not closed by END {name}")
            break
        if keyword == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise LefError(f"pin {pin} is defined twice")
            macro["pins"][pin] = read_pin(tokens, pin)
            continue
        if keyword == "OBS":
            while tokens.next() != "END":
                tokens.statement()
            continue
        words = tokens.statement()
        if keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"macro {name}: SIZE {' '.join(words)} is not WIDTH BY HEIGHT")
            macro["size"] = (number(words[0]), number(words[2]))
        elif keyword == "ORIGIN" and any(number(word) != 0 for word in words):
            raise LefError(f"macro {name}: origin {' '.join(words)} is not 0 0")
    if macro["size"] is None:
        raise LefError(f"macro {name} has no SIZE")
    return macro


def read_lef(path):
    """The single macro of a LEF file: its name, size and pins."""
    tokens = Tokens(Path(path).read_text())
    macros = []
    while True:
        keyword = tokens.next()
        if keyword == "END":
            if tokens.next() != "LIBRARY":
                raise LefError("END outside a block")
            break
        if keyword == "MACRO":
            macros.append(read_macro(tokens, tokens.next()))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(keyword)
        elif keyword == "SITE":
            tokens.skip_block(tokens.next())
        else:
            tokens.statement()
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, expected one")
    return macros[0]


def pin_rows(macro):
    """Signal and supply rows (name, layer, x0, y0, x1, y1) of a macro.

    A signal pin is placed as one rectangle, so it must have one port with
    one shape. A supply pin keeps every shape of every port.
    """
    signals = []
    supplies = []
    for name, pin in macro["pins"].items():
        if not re.fullmatch(r'[^\s{}\\"]+', name):
            raise LefError(f"pin name {name!r} cannot stand in a Tcl list")
        shapes = [shape for port in pin["ports"] for shape in port]
        if pin["use"] in SUPPLY_USES:
            if not shapes:
                raise LefError(f"supply pin {name} has no shape")
            supplies.extend((name,) + shape for shape in shapes)
        elif len(pin["ports"]) != 1 or len(shapes) != 1:
            raise LefError(f"pin {name} has {len(pin['ports'])} ports and {len(shapes)} shapes, expected one of each")
        else:
            signals.append((name,) + shapes[0])
    return signals, supplies


def read_table(path):
    """The die outline and the signal and supply rows of a pin table."""
    lists = {}
    current = None
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if current is None:
            if match := re.fullmatch(r"set (pins_die) \{(.*)\}", line):
                lists[match[1]] = [tuple(match[2].split())]
            elif match := re.fullmatch(r"set (pins_table|pins_supply) \{", line):
                current = match[1]
                lists[current] = []
            else:
                raise ValueError(f"{path}:{line_number}: unexpected line {line!r}")
        elif line == "}":
            current = None
        elif match := re.fullmatch(r"\{(\S+) (\S+) (\S+) (\S+) (\S+) (\S+)\}", line):
            lists[current].append(match.groups())
        else:
            raise ValueError(f"{path}:{line_number}: {line!r} is not a row NAME LAYER X0 Y0 X1 Y1")
    if current is not None or set(lists) != {"pins_die", "pins_table", "pins_supply"}:
        raise ValueError(f"{path}: expected pins_die, pins_table and pins_supply")
    try:
        die = tuple(Decimal(value) for value in lists["pins_die"][0])
        rows = {
            kind: [(name, layer) + tuple(Decimal(value) for value in box) for name, layer, *box in lists[kind]]
            for kind in ("pins_table", "pins_supply")
        }
    except InvalidOperation:
        raise ValueError(f"{path}: a coordinate is not a number") from None
    if len(die) != 4:
        raise ValueError(f"{path}: pins_die is not X0 Y0 X1 Y1")
    return die, rows["pins_table"], rows["pins_supply"]


def row_text(row):
    return "{" + " ".join(row[:2] + tuple(microns(value) for value in row[2:])) + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a LEF view.")
    parser.add_argument("--release", required=True, help="release whose LEF view is read, such as 1.1")
    parser.add_argument("--commit", required=True, help="commit of that release")
    parser.add_argument("lef")
    parser.add_argument("table")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
        signals, supplies = pin_rows(macro)
    except (OSError, LefError) as error:
        sys.exit(f"pins_table.py: {arguments.lef}: {error}")

    width, height = macro["size"]
    digest = hashlib.sha256(Path(arguments.lef).read_bytes()).hexdigest()
    lines = [
        "# generated by scripts/pins_table.py, not to be edited by hand",
        f"# command: python3 {shlex.join(sys.argv)}",
        f"# from the LEF view of release {arguments.release} (commit {arguments.commit}),"
        f" macro {macro['name']}, sha256 {digest}",
        "",
        "# die outline",
        f"set pins_die {{0 0 {microns(width)} {microns(height)}}}",
        "",
        "# signal pins: name, layer, x0 y0 x1 y1 in microns",
        "set pins_table {",
        *(f"  {row_text(row)}" for row in signals),
        "}",
        "",
        "# supply pins, one row per shape, drawn by the power grid",
        "set pins_supply {",
        *(f"  {row_text(row)}" for row in supplies),
        "}",
    ]
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    print(f"{arguments.table}: {len(signals)} signal pins, {len(supplies)} supply shapes")


if __name__ == "__main__":
    main()
