#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: cell density, macros, pins by interface, straps,
and optionally the cells that an ECO changed against the layout that it started from, or the
cells whose names begin with a prefix."""

import argparse
import re
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Pin groups, in the order that they are matched
INTERFACES = [
    ("llr", re.compile(r"^llr_"), 0x1f77b4, "LLR stream"),
    ("uci", re.compile(r"^uci_"), 0xd62728, "ACK/RI stream"),
    ("dec", re.compile(r"^dec_"), 0x2ca02c, "decoder read port"),
    ("ahb", re.compile(r"^(h[a-z]+|irq)"), 0x9467bd, "AHB-Lite"),
    ("scan", re.compile(r"^(scan_|test_mode)"), 0xff7f0e, "scan"),
    ("clock", re.compile(r"^(core_|fab_)"), 0x000000, "clocks, resets"),
]

DENSITY_STEPS = [0.15, 0.35, 0.55, 0.75]
DENSITY_COLORS = [0xe4ecf4, 0xc2d3e6, 0x94b3d3, 0x6088b8, 0x2f5a93]
CHANGED_COLOR = 0xe377c2


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def is_filler(name, master):
    return "fill" in master or "decap" in master or name.startswith("FILLER")


def changed_cells(components, start_components):
    """Standard cells added, resized or moved since the start layout, fill left out."""
    start = {name: (master, x, y) for name, master, x, y, _orient in start_components}
    changed = []
    for name, master, x, y, _orient in components:
        if master.startswith("RM_") or is_filler(name, master):
            continue
        if start.get(name) != (master, x, y):
            changed.append((name, x, y))
    return changed


def read_def(path):
    """Returns the die, the components, the pins and the supply stripes of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                          record, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", record)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        if match and place and "SPECIAL" not in record:
            pins.append((match.group(1), float(place.group(1)) / units,
                         float(place.group(2)) / units))

    stripes = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                             r"\( (\S+) (\S+) \)", section):
        layer, width, x1, y1, x2, y2 = match.groups()
        if int(width) == 0:
            continue
        x1, y1 = float(x1), float(y1)
        x2 = x1 if x2 == "*" else float(x2)
        y2 = y1 if y2 == "*" else float(y2)
        stripes.append((layer, float(width) / units, x1 / units, y1 / units, x2 / units, y2 / units))
    return die, components, pins, stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--tile", type=float, default=20.0, help="density tile, um")
    parser.add_argument("--changed-from", help="start DEF of an ECO: mark the cells changed since it")
    parser.add_argument("--label-by-edge", action="store_true",
                        help="name an interface at each edge that holds its pins, not once at their mean")
    parser.add_argument("--mark-prefix", help="mark the cells whose instance names begin with this")
    parser.add_argument("--changed-title", "--mark-title", dest="mark_title", default="cells changed by the ECO")
    args = parser.parse_args()
    if args.changed_from and args.mark_prefix:
        parser.error("--changed-from and --mark-prefix mark the same layer; give one")

    sizes = read_lef_sizes(args.lef)
    die, components, pins, stripes = read_def(args.def_path)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("floorplan")
    layer_index = {}

    def layer(name):
        if name not in layer_index:
            layer_index[name] = layout.layer(len(layer_index) + 1, 0, name)
        return layer_index[name]

    def box(name, x1, y1, x2, y2):
        top.shapes(layer(name)).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    box("die", die[0], die[1], die[2], die[3])

    # Cell density by tile, fill and taps left out
    area = defaultdict(float)
    macros = []
    for name, master, x, y, orient in components:
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("RM_"):
            macros.append((name, x, y, width, height, orient))
            continue
        if is_filler(name, master):
            continue
        area[(int(x // args.tile), int(y // args.tile))] += width * height
    tile_area = args.tile * args.tile
    for (column, row), used in area.items():
        density = used / tile_area
        step = sum(1 for threshold in DENSITY_STEPS if density > threshold)
        x = column * args.tile
        y = row * args.tile
        box(f"density{step}", x, y, x + args.tile, y + args.tile)

    # Supply stripes on the top metals
    for layer_name, width, x1, y1, x2, y2 in stripes:
        if layer_name not in ("TopMetal1", "TopMetal2"):
            continue
        half = width / 2
        if x1 == x2:
            box(layer_name, x1 - half, y1, x2 + half, y2)
        else:
            box(layer_name, x1, y1 - half, x2, y2 + half)

    # Macros, rotated sizes where needed
    labels = layer("labels")
    for name, x, y, width, height, orient in macros:
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box("macro", x, y, x + width, y + height)
        label = name.split(".")[0].removeprefix("u_")
        text = db.DText(label, db.DTrans(x + width / 2, y + height / 2))
        text.halign = 1
        text.valign = 1
        top.shapes(labels).insert(text)

    # Cells that an ECO added, resized or moved, or those named by the prefix, drawn larger than they are
    changed = []
    if args.changed_from:
        start_components = read_def(args.changed_from)[1]
        changed = changed_cells(components, start_components)
        if not changed:
            raise SystemExit(f"floorplan_image: no cell changed against {args.changed_from}")
        print(f"floorplan_image: {len(changed)} cells changed against {args.changed_from}")
    elif args.mark_prefix:
        changed = [(name, x, y) for name, _master, x, y, _orient in components
                   if name.startswith(args.mark_prefix)]
        if not changed:
            raise SystemExit(f"floorplan_image: no cell named {args.mark_prefix}*")
        print(f"floorplan_image: {len(changed)} cells named {args.mark_prefix}*")
    dot = die_height / 200
    for _name, x, y in changed:
        box("changed", x - dot, y - dot, x + dot, y + dot)

    # Pins, drawn larger than they are
    marker = die_height / 45
    grouped = defaultdict(list)
    for name, x, y in pins:
        for key, pattern, _color, _title in INTERFACES:
            if pattern.match(name):
                grouped[key].append((x, y))
                box(f"pin_{key}", x - marker, y - marker, x + marker, y + marker)
                break
    # Interface names beside their pins, inside the die
    def nearest_edge(x, y):
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(edges, key=edges.get)

    inset = die_height / 12
    for key, _pattern, _color, title in INTERFACES:
        points = grouped.get(key)
        if not points:
            continue
        by_edge = defaultdict(list)
        if args.label_by_edge:
            for x, y in points:
                by_edge[nearest_edge(x, y)].append((x, y))
        else:
            by_edge["mean"] = points
        for edge_points in by_edge.values():
            x = sum(p[0] for p in edge_points) / len(edge_points)
            y = sum(p[1] for p in edge_points) / len(edge_points)
            edge = nearest_edge(x, y)
            halign = 1
            if edge == "west":
                x, halign = die[0] + inset / 2, 0
            elif edge == "east":
                x, halign = die[2] - inset / 2, 2
            elif edge == "south":
                y = die[1] + inset
            else:
                y = die[3] - inset
            text = db.DText(title, db.DTrans(x, y))
            text.halign = halign
            text.valign = 1
            top.shapes(labels).insert(text)

    # Title of the marked cells just above their median place
    if changed:
        xs = sorted(x for _name, x, _y in changed)
        ys = sorted(y for _name, _x, y in changed)
        text = db.DText(args.mark_title, db.DTrans(xs[len(xs) // 2], ys[len(ys) // 2] + inset / 3))
        text.halign = 1
        text.valign = 2
        top.shapes(labels).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(die_height / 22))
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "floorplan"

    def style(name, color, dither, frame=None, width=1, transparent=False):
        if name not in layer_index:
            return
        props = lay.LayerPropertiesNode()
        props.source = f"{layer_index_source[name]}@{index + 1}"
        props.fill_color = color
        props.frame_color = color if frame is None else frame
        props.dither_pattern = dither
        props.width = width
        props.transparent = transparent
        view.insert_layer(view.end_layers(), props)

    layer_index_source = {name: f"{idx + 1}/0" for idx, name in enumerate(layer_index)}
    view.clear_layers()
    style("die", 0xffffff, 1, frame=0x404040, width=1)
    style("TopMetal1", 0xeedcb4, 0, frame=0xeedcb4, width=0)
    style("TopMetal2", 0xeed0b0, 0, frame=0xeed0b0, width=0)
    for step, color in enumerate(DENSITY_COLORS):
        style(f"density{step}", color, 0, frame=color)
    style("macro", 0xb8b8b8, 0, frame=0x303030, width=2)
    style("changed", CHANGED_COLOR, 0)
    for key, _pattern, color, _title in INTERFACES:
        style(f"pin_{key}", color, 0)
    style("labels", 0x000000, 1)

    view.max_hier()
    margin = die_width * 0.01
    view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))
    height = int(args.width * (die_height + 2 * margin) / (die_width + 2 * margin))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
