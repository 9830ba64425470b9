#!/usr/bin/env python3
"""Check a block's GDS against its LEF abstract: top cell, outline, pin shapes and labels."""

import argparse
import re
import sys

import klayout.db as db


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_gds: no MACRO in {path}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2))
    if not size:
        sys.exit(f"check_gds: no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(2), re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
                shapes.append((layer, db.DBox(x0, y0, x1, y1)))
        pins[pin.group(1)] = shapes
    return macro.group(1), db.DBox(0, 0, float(size.group(1)), float(size.group(2))), pins


def read_map(path):
    """Layer name to (pin layer, label layer) of the kit's stream map."""
    layers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = fields
        if purpose == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
        elif name == "NAME" and purpose.endswith("/PIN"):
            layers.setdefault(purpose.split("/")[0], {})["label"] = (int(number), int(datatype))
        elif name == "DIEAREA":
            layers["DIEAREA"] = {"pin": (int(number), int(datatype))}
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    name, outline, pins = read_lef(args.lef)
    layers = read_map(args.map)
    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        sys.exit(f"check_gds: top cells {[cell.name for cell in tops]}, expected {name} alone")
    top = tops[0]

    boundary = top.dbbox_per_layer(layout.layer(*layers["DIEAREA"]["pin"]))
    if boundary != outline:
        failures.append(f"boundary {boundary} is not the abstract's outline {outline}")
    # Compared in database units: an outline of 3054.24 um reads back a few
    # 1e-13 um wider in floating point
    limit = outline.to_itype(layout.dbu)
    if not limit.contains(top.bbox().p1) or not limit.contains(top.bbox().p2):
        failures.append(f"layout {top.dbbox()} extends beyond the outline {outline}")

    # Each abstract pin shape must be covered by a pin shape of its layer and carry its label
    regions = {}
    labels = {}
    for layer, purposes in layers.items():
        if "pin" not in purposes or "label" not in purposes:
            continue
        index = layout.layer(*purposes["pin"])
        # Block pins lie in the top cell itself, so the cells below are not searched
        regions[layer] = db.Region(top.shapes(index)).merged()
        found = {}
        for shape in top.shapes(layout.layer(*purposes["label"])).each():
            if shape.is_text():
                found.setdefault(shape.text_string, []).append(shape.dtext.position())
        labels[layer] = found
    dbu = layout.dbu
    checked = 0
    for pin, shapes in sorted(pins.items()):
        if not shapes:
            failures.append(f"pin {pin} has no shape in the abstract")
            continue
        labelled = False
        for layer, box in shapes:
            if layer not in regions:
                failures.append(f"pin {pin} on {layer}, which has no pin layer in the map")
                continue
            wanted = db.Region(box.to_itype(dbu))
            if not (wanted - regions[layer]).is_empty():
                failures.append(f"pin {pin}: {layer} {box} is not covered in the GDS")
            for point in labels[layer].get(pin, []):
                if box.contains(point):
                    labelled = True
            checked += 1
        if not labelled:
            failures.append(f"pin {pin} has no label inside its shapes")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_gds: {len(failures)} faults in {args.gds}")
        sys.exit(1)
    print(f"check_gds: {name} outline {outline.width():.2f} x {outline.height():.2f} um, "
          f"{len(pins)} pins, {checked} pin shapes covered and labelled")


main()
