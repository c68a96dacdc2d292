import argparse
import sys
from collections import Counter, defaultdict

from pins_table import LefError, microns, read_lef, read_table

parser = argparse.ArgumentParser(description="Compare the pins of a LEF view with the pin table.")
parser.add_argument("lef")
parser.add_argument("table", nargs="?", default="flow/pins_table.tcl")
arguments = parser.parse_args()


def shape_text(shape):
    return " ".join(shape[:1] + tuple(microns(value) for value in shape[1:]))


try:
    macro = read_lef(arguments.lef)
except (OSError, UnicodeDecodeError, LefError) as error:
    print(f"FAIL lef {arguments.lef}: {error}")
    print("PINS CHECK FAIL")
    sys.exit(1)
try:
    die, signals, supplies = read_table(arguments.table)
except (OSError, UnicodeDecodeError, ValueError) as error:
    print(f"FAIL table {arguments.table}: {error}")
    print("PINS CHECK FAIL")
    sys.exit(1)

failures = []

# outline
width, height = macro["size"]
if die != (0, 0, width, height):
    failures.append(f"FAIL outline: LEF 0 0 {microns(width)} {microns(height)}, table {' '.join(microns(value) for value in die)}")

# pins
# Shapes are compared as sorted lists, so that a supply pin's straps may come
# in any order. A signal pin has one row.
expected = defaultdict(list)
for name, *shape in signals + supplies:
    expected[name].append(tuple(shape))
found = {}
for name, pin in macro["pins"].items():
    found[name] = [shape for port in pin["ports"] for shape in port]

for name in sorted(set(expected) - set(found)):
    failures.append(f"FAIL pin {name}: not in the LEF")
for name in sorted(set(found) - set(expected)):
    failures.append(f"FAIL pin {name}: not in the table")
for name in sorted(set(found) & set(expected)):
    lef_shapes = sorted(found[name])
    table_shapes = sorted(expected[name])
    if lef_shapes == table_shapes:
        continue
    if len(lef_shapes) == 1 and len(table_shapes) == 1 and lef_shapes[0][0] != table_shapes[0][0]:
        failures.append(f"FAIL pin {name}: layer {lef_shapes[0][0]}, table {table_shapes[0][0]}")
    if len(lef_shapes) == 1 and len(table_shapes) == 1 and lef_shapes[0][1:] != table_shapes[0][1:]:
        failures.append(
            f"FAIL pin {name}: rectangle {' '.join(microns(value) for value in lef_shapes[0][1:])},"
            f" table {' '.join(microns(value) for value in table_shapes[0][1:])}"
        )
    if len(lef_shapes) != 1 or len(table_shapes) != 1:
        for shape in (Counter(table_shapes) - Counter(lef_shapes)).elements():
            failures.append(f"FAIL pin {name}: shape {shape_text(shape)} not in the LEF")
        for shape in (Counter(lef_shapes) - Counter(table_shapes)).elements():
            failures.append(f"FAIL pin {name}: shape {shape_text(shape)} not in the table")

for failure in failures:
    print(failure)
print(f"{len(found)} pins in {arguments.lef}, {len(expected)} in {arguments.table}")
print("PINS CHECK FAIL" if failures else "PINS CHECK PASS")
sys.exit(1 if failures else 0)
