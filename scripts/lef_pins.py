#!/usr/bin/env python3
"""Pin shapes of a block's LEF abstract, written as a table or compared with one."""

import argparse
import collections
import csv
import os
import re
import sys

HEADER = ["pin", "direction", "layer", "x1_um", "y1_um", "x2_um", "y2_um"]

# Statements that carry no pin shape
MACRO_KEYWORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"}
PIN_KEYWORDS = {"USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE"}


def fail(message):
    print(f"lef_pins: {message}", file=sys.stderr)
    sys.exit(2)


def statements(path):
    """Yields (line number, words) of each statement, comments dropped."""
    number = 0
    for line in open(path):
        number += 1
        line = line.split("#", 1)[0].strip()
        if line:
            yield number, line.rstrip(";").split()


def to_units(text, scale, where):
    value = float(text) * scale
    if abs(value - round(value)) > 1e-6:
        fail(f"{where}: {text} is off the {1 / scale:g} um grid")
    return int(round(value))


def read_lef(path):
    """Returns the macro's name, the database units and one row a shape:
    pin, direction, layer, x1, y1, x2, y2 in database units."""
    scale = None
    macro = None
    done = False
    pin = None
    direction = None
    layer = None
    in_port = False
    in_obs = False
    rows = []
    pins = set()
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]

        # Header and anything after the macro
        if macro is None or done:
            if keyword == "DATABASE" and len(words) >= 3:
                scale = int(words[2])
            elif keyword == "MACRO" and done:
                fail(f"{where}: a second macro, {words[1]}")
            elif keyword == "MACRO":
                macro = words[1]
            continue

        # Obstructions hold no pin shapes
        if in_obs:
            in_obs = keyword != "END"
            continue

        # Macro statements between pins
        if pin is None:
            if keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    fail(f"{where}: pin {pin} declared twice")
                pins.add(pin)
                direction = None
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and words[1:] == [macro]:
                done = True
            elif keyword not in MACRO_KEYWORDS:
                fail(f"{where}: unexpected '{' '.join(words)}' in macro {macro}")
            continue

        # Shapes of one port
        if in_port:
            if keyword == "END":
                in_port = False
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                coordinates = words[1:]
                if coordinates[:1] == ["MASK"]:
                    coordinates = coordinates[2:]
                if layer is None or len(coordinates) != 4:
                    fail(f"{where}: RECT without a layer or with {len(coordinates)} coordinates")
                if scale is None:
                    fail(f"{where}: shapes before the database units")
                x1, y1, x2, y2 = (to_units(value, scale, where) for value in coordinates)
                rows.append((pin, direction or "", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword != "CLASS":
                # A POLYGON or VIA would need rows of its own
                fail(f"{where}: '{keyword}' in a port is not read")
            continue

        # Pin statements
        if keyword == "PORT":
            in_port = True
        elif keyword == "DIRECTION":
            direction = words[1]
        elif keyword == "END" and words[1:] == [pin]:
            pin = None
        elif keyword not in PIN_KEYWORDS and not keyword.startswith("ANTENNA"):
            fail(f"{where}: unexpected '{' '.join(words)}' in pin {pin}")

    if not done or scale is None:
        fail(f"{path} has no complete MACRO or no DATABASE MICRONS")
    missing = sorted(pins - {row[0] for row in rows})
    if missing:
        fail(f"{path}: pins without a rectangle: {' '.join(missing)}")
    return macro, scale, rows


def natural(name):
    """Sort key that puts bus bits in numeric order."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def row_key(row):
    return (natural(row[0]), row[2], row[3:])


def format_row(row, scale):
    digits = len(str(scale)) - 1
    return list(row[:3]) + [f"{value / scale:.{digits}f}" for value in row[3:]]


def read_table(path, scale):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != HEADER:
        fail(f"{path}: header {header}, expected {HEADER}")
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(HEADER):
            fail(f"{path}: row {number} has {len(fields)} fields")
        where = f"{path} row {number}"
        rows.append(tuple(fields[:3]) + tuple(to_units(value, scale, where) for value in fields[3:]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="CSV", help="write the table of the LEF's pin shapes")
    action.add_argument("--compare", metavar="CSV", help="fail on any shape that differs from the table")
    parser.add_argument("--source", default="", help="what the LEF is, for the table's first line")
    args = parser.parse_args()

    macro, scale, rows = read_lef(args.lef)
    rows.sort(key=row_key)

    if args.write:
        source = f" from {args.source}" if args.source else ""
        with open(args.write, "w", newline="") as handle:
            handle.write(f"# generated by scripts/lef_pins.py {os.path.basename(args.lef)} --write {args.write}{source}, do not edit\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(HEADER)
            for row in rows:
                writer.writerow(format_row(row, scale))
        print(f"lef_pins: {macro}, {len({row[0] for row in rows})} pins, {len(rows)} shapes written to {args.write}")
        return

    lef_rows = collections.Counter(rows)
    table_rows = collections.Counter(read_table(args.compare, scale))
    missing = sorted((table_rows - lef_rows).elements(), key=row_key)
    extra = sorted((lef_rows - table_rows).elements(), key=row_key)
    for row in missing:
        print("missing from the LEF: " + ",".join(format_row(row, scale)))
    for row in extra:
        print("not in the table:     " + ",".join(format_row(row, scale)))
    pins = len({row[0] for row in rows})
    if missing or extra:
        print(f"LEF PINS FAIL: {args.lef} against {args.compare}: shapes missing {len(missing)}, shapes not in the table {len(extra)}")
        sys.exit(1)
    print(f"LEF PINS PASS: {args.lef} matches {args.compare}, {pins} pins, {len(rows)} shapes")


if __name__ == "__main__":
    main()
