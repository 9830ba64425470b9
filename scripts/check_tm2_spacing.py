#!/usr/bin/env python3
"""Hold the TopMetal2 shapes of a DEF to the wide-line spacing rule.

Where a line wider than 5 um runs beside another TopMetal2 shape for more
than 50 um, the two must be at least 5 um apart. Shapes come from pins,
special wiring and signal wiring on TopMetal2.
"""

import argparse
import re
import sys

LAYER = "TopMetal2"
WIDE = 5.0
RUN = 50.0
SPACE = 5.0
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def points(words):
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            found.append(words[index + 1:end])
            index = end
        index += 1
    return found


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def pin_shapes(words, dbu):
    shapes = []
    place = None
    for index, word in enumerate(words):
        if word in ("FIXED", "PLACED", "COVER") and words[index + 1] == "(":
            place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
    if place is None:
        return shapes
    x, y, orient = place
    index = 0
    while index < len(words):
        if words[index] == "LAYER" and words[index + 1] == LAYER:
            corners = [turn(float(a), float(b), orient) for a, b in points(words[index + 2:index + 12])[:2]]
            (ax, ay), (bx, by) = corners
            shapes.append(tuple(value / dbu for value in
                                (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        index += 1
    return shapes


def wire_shapes(words, dbu):
    shapes = []
    index = 0
    while index < len(words):
        if words[index] == "RECT" and index + 1 < len(words) and words[index + 1] == LAYER:
            (ax, ay), (bx, by) = [(float(a), float(b)) for a, b in points(words[index + 2:index + 12])[:2]]
            shapes.append((min(ax, bx) / dbu, min(ay, by) / dbu, max(ax, bx) / dbu, max(ay, by) / dbu))
        elif words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words) \
                and words[index + 1] == LAYER and re.fullmatch(r"\d+", words[index + 2]):
            half = float(words[index + 2]) / 2.0
            end = index + 3
            while end < len(words) and words[end] not in ("NEW", "+", "ROUTED", "FIXED", "COVER", "SHIELD"):
                end += 1
            path = []
            for point in points(words[index + 3:end]):
                x = float(point[0]) if point[0] != "*" else path[-1][0]
                y = float(point[1]) if point[1] != "*" else path[-1][1]
                path.append((x, y))
            for (ax, ay), (bx, by) in zip(path, path[1:]):
                shapes.append(((min(ax, bx) - half) / dbu, (min(ay, by) - half) / dbu,
                               (max(ax, bx) + half) / dbu, (max(ay, by) + half) / dbu))
            index = end - 1
        index += 1
    return shapes


def read_shapes(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shapes = []
    for section in ("PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            continue
        for words in statements(match.group(1)):
            if words[0] != "-":
                continue
            found = pin_shapes(words, dbu) if section == "PINS" else wire_shapes(words, dbu)
            net = words[words.index("NET") + 1] if section == "PINS" and "NET" in words else words[1]
            shapes.extend((net, shape) for shape in found)
    return shapes


def width(shape):
    x0, y0, x1, y1 = shape
    return min(x1 - x0, y1 - y0)


def violations(shapes):
    found = []
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            (net_a, a), (net_b, b) = shapes[first], shapes[second]
            if max(width(a), width(b)) <= WIDE:
                continue
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                if net_a != net_b:
                    found.append((net_a, net_b, a, b, 0.0, max(overlap_x, overlap_y)))
                continue
            if overlap_x > RUN:
                gap = max(a[1], b[1]) - min(a[3], b[3])
            elif overlap_y > RUN:
                gap = max(a[0], b[0]) - min(a[2], b[2])
            else:
                continue
            if gap < SPACE - 1e-6:
                found.append((net_a, net_b, a, b, gap, max(overlap_x, overlap_y)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    shapes = read_shapes(args.def_file)
    if not shapes:
        print(f"FAIL no {LAYER} shapes in {args.def_file}")
        return 1
    wide = sum(1 for net, shape in shapes if width(shape) > WIDE)
    found = violations(shapes)
    for net_a, net_b, a, b, gap, run in found:
        print(f"FAIL {net_a} ({a[0]:.2f}, {a[1]:.2f}) - ({a[2]:.2f}, {a[3]:.2f}) and {net_b} "
              f"({b[0]:.2f}, {b[1]:.2f}) - ({b[2]:.2f}, {b[3]:.2f}): {gap:.2f} um apart over {run:.1f} um")
    narrowest = min(width(shape) for net, shape in shapes)
    widest = max(width(shape) for net, shape in shapes)
    print(f"{LAYER} spacing: {len(shapes)} shapes, {narrowest:.2f} to {widest:.2f} um wide, "
          f"{wide} wider than {WIDE:.0f} um, {len(found)} violation(s)")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
