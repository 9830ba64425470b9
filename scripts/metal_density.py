#!/usr/bin/env python3
"""Layer density of a merged GDS, measured as the kit's density rules measure it."""

import argparse
import json
import os
import sys

import klayout.db as db

# Layer, drawn datatype, datatypes that count with it, datatype taken out,
# global rules (min, max) and windowed rules (min, max), by the kit's rule names
# and the keys of its rule values. Activ's mask datatype counts as Activ in the kit's deck.
LAYERS = [
    ("Activ", 1, (0, 20, 22), None, ("AFil.g", "AFil_g"), ("AFil.g1", "AFil_g1"),
     ("AFil.g2", "AFil_g2"), ("AFil.g3", "AFil_g3"), "AFil_g_w"),
    ("GatPoly", 5, (0, 22), None, ("GFil.g", "GFil_g"), None, None, None, None),
    ("Metal1", 8, (0, 22), 24, ("M1.j", "M1_j"), ("M1.k", "M1_k"),
     ("M1Fil.h", "MFil_h"), ("M1Fil.k", "MFil_k"), "MFil_h_w"),
    ("Metal2", 10, (0, 22), 24, ("M2.j", "Mn_j"), ("M2.k", "Mn_k"),
     ("M2Fil.h", "MFil_h"), ("M2Fil.k", "MFil_k"), "MFil_h_w"),
    ("Metal3", 30, (0, 22), 24, ("M3.j", "Mn_j"), ("M3.k", "Mn_k"),
     ("M3Fil.h", "MFil_h"), ("M3Fil.k", "MFil_k"), "MFil_h_w"),
    ("Metal4", 50, (0, 22), 24, ("M4.j", "Mn_j"), ("M4.k", "Mn_k"),
     ("M4Fil.h", "MFil_h"), ("M4Fil.k", "MFil_k"), "MFil_h_w"),
    ("Metal5", 67, (0, 22), 24, ("M5.j", "Mn_j"), ("M5.k", "Mn_k"),
     ("M5Fil.h", "MFil_h"), ("M5Fil.k", "MFil_k"), "MFil_h_w"),
    ("TopMetal1", 126, (0, 22), 24, ("TM1.c", "TM1_c"), ("TM1.d", "TM1_d"), None, None, None),
    ("TopMetal2", 134, (0, 22), 24, ("TM2.c", "TM2_c"), ("TM2.d", "TM2_d"), None, None, None),
]

# Windows of a layer without a windowed rule are measured at the metals' size
REPORT_WINDOW_KEY = "MFil_h_w"

RULE_DIR = "ihp-sg13g2/libs.tech/klayout"
DEFAULT_RULES = "tech/drc/rule_decks/sg13g2_tech_default.json"
TECH_RULES = "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"


def fail(message):
    print(f"FAIL metal_density: {message}")
    sys.exit(1)


# The kit's deck takes its default values and lets the technology file override them
def read_rules(pdk_root):
    rules = {}
    for name in (DEFAULT_RULES, TECH_RULES):
        path = os.path.join(pdk_root, RULE_DIR, name)
        try:
            with open(path) as handle:
                rules.update(json.load(handle)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the kit's rule values {path}: {error}")
    return rules


# Chip area as the kit's deck takes it: prBoundary, else the seal ring's
# boundary, else the layout's extent
def chip_box(layout, top):
    for layer, datatype in ((189, 0), (39, 4)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                return region.bbox()
    return top.bbox()


# Window origins along one axis: a window every half window from the lower
# edge, and one more ending on the upper edge where the steps fall short of it
def window_starts(low, length, size):
    if length <= size:
        return [low]
    step = size // 2
    count = 1 + (length - size) // step
    starts = [low + index * step for index in range(count)]
    if starts[-1] + size < low + length:
        starts.append(low + length - size)
    return starts


def windows(box, size):
    return [db.Box(x, y, x + size, y + size) & box
            for x in window_starts(box.left, box.width(), size)
            for y in window_starts(box.bottom, box.height(), size)]


def layer_region(layout, top, store, layer, datatypes, slit):
    parts = []
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            parts.append((datatype, db.Region(top.begin_shapes_rec(index), store)))
    if not any(datatype == datatypes[0] and not part.is_empty() for datatype, part in parts):
        return None
    region = parts[0][1]
    for _, part in parts[1:]:
        region += part
    if slit is not None:
        index = layout.find_layer(layer, slit)
        if index is not None:
            region -= db.Region(top.begin_shapes_rec(index), store)
    flat = db.Region()
    flat.insert(region.merged())
    flat.merged_semantics = False
    return flat


def percent(value):
    return f"{100.0 * value:6.2f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--windows", action="store_true", help="print every window's density")
    parser.add_argument("--macro", help="also give the density inside and outside this cell's instances")
    args = parser.parse_args()

    rules = read_rules(args.pdk_root)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu

    chip = chip_box(layout, top)
    chip_area = chip.area() * dbu * dbu
    if chip_area <= 0:
        fail(f"{args.gds} has an empty outline")
    print(f"{args.gds}: top cell {top.name}, {chip.width() * dbu:.2f} x {chip.height() * dbu:.2f} um")

    store = db.DeepShapeStore()
    store.threads = args.threads

    if args.macro:
        outlines = db.Region()
        for instance in top.each_inst():
            if instance.cell.name == args.macro:
                outlines.insert(instance.bbox())
        if outlines.is_empty():
            fail(f"{args.gds} places no {args.macro}")
        outlines.merge()
        elsewhere = db.Region(chip) - outlines
        split = []

    print(f"{'layer':<10} {'global':>7}  {'rules':<13} {'min':>6} {'max':>6}  "
          f"{'window':>6} {'lowest':>7} {'highest':>7} {'count':>5} {'below':>5} {'above':>5}  rules")
    missing = []
    for name, layer, datatypes, slit, global_min, global_max, window_min, window_max, window_key in LAYERS:
        region = layer_region(layout, top, store, layer, datatypes, slit)
        if region is None:
            missing.append(f"{name} ({layer}/{datatypes[0]})")
            continue

        density = region.area(chip) * dbu * dbu / chip_area
        low = rules[global_min[1]]
        high = rules[global_max[1]] if global_max else None
        global_names = global_min[0] + ("/" + global_max[0] if global_max else "")
        high_text = f"{100 * high:5.1f}%" if high is not None else "     -"

        size_um = float(rules[window_key or REPORT_WINDOW_KEY])
        size = int(round(size_um / dbu))
        values = []
        for window in windows(chip, size):
            values.append((window, region.area(window) / window.area()))
        lowest = min(value for _, value in values)
        highest = max(value for _, value in values)
        if window_min:
            window_low = rules[window_min[1]]
            window_high = rules[window_max[1]]
            below = sum(1 for _, value in values if value < window_low)
            above = sum(1 for _, value in values if value > window_high)
            window_rules = f"{window_min[0]} {100 * window_low:.0f}%, {window_max[0]} {100 * window_high:.0f}%"
            counts = f"{below:5d} {above:5d}"
        else:
            window_rules = "no windowed rule"
            counts = f"{'-':>5} {'-':>5}"

        print(f"{name:<10} {percent(density):>7}  {global_names:<13} {100 * low:5.1f}% {high_text}  "
              f"{size_um:6.0f} {percent(lowest)} {percent(highest)} {len(values):5d} {counts}  {window_rules}")
        if args.macro:
            split.append(f"{name:<10} {percent((region & outlines).area() / outlines.area()):>7} "
                         f"{percent((region & elsewhere).area() / elsewhere.area()):>10}")
        if args.windows:
            for window, value in values:
                print(f"  {name} window ({window.left * dbu:.2f}, {window.bottom * dbu:.2f}) "
                      f"to ({window.right * dbu:.2f}, {window.top * dbu:.2f}): {percent(value)}")

    if args.macro:
        print(f"{'layer':<10} {'macros':>7} {'elsewhere':>10}  ({args.macro}, "
              f"{outlines.area() * dbu * dbu / chip_area:.1%} of the outline)")
        print("\n".join(split))

    if missing:
        fail(f"{args.gds} has no shapes on {', '.join(missing)}")


main()
