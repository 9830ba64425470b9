#!/usr/bin/env python3
"""Sites for spare cells where every pin can be reached without moving a wire.

Reads what the layout stage writes out (rows, the cells and wires inside the
windows round the anchors, pin columns of each master, the spares of each
region) and writes a place for each spare and for the tie cell beside it.
A pin can be reached when one of the Metal2 tracks over its Metal1 shape has
no Metal1 or Metal2 wire of another net on or beside it in that row.
"""
import sys
from collections import defaultdict

# Metal2 tracks lie on the site edges. A via on a track keeps the Metal2
# spacing from a wire whose edge is at least REACH from the track (half the
# via's landing plus the spacing), and lies inside its Metal1 pin when the
# pin reaches ENCLOSURE past the track on both sides (database units).
REACH = 340
ENCLOSURE = 100


def main(source, target):
    segments = []
    blocked = defaultdict(set)
    covered = defaultdict(set)
    masters = {}
    pins = defaultdict(list)
    regions = []
    spares = defaultdict(list)
    site = height = None
    rows = {}
    for line in open(source):
        word = line.split()
        if not word:
            continue
        kind = word[0]
        if kind == "site":
            site, height = int(word[1]), int(word[2])
        elif kind == "row":
            segments.append((int(word[1]), int(word[2]), word[3], int(word[4])))
        elif kind in ("cell", "wire"):
            if not rows:
                rows = row_index(segments, site)
            x0, y0, x1, y1 = map(int, word[-4:])
            base = min(rows)
            first_row = max(0, (y0 - base) // height)
            last_row = (y1 - 1 - base) // height
            for index in range(first_row, last_row + 1):
                y = base + index * height
                if y not in rows:
                    continue
                if kind == "cell":
                    first, last = columns(origin_x, site, x0, x1)
                    blocked[y].update(range(first, last + 1))
                else:
                    first = -(-(x0 - REACH - origin_x) // site)
                    last = (x1 + REACH - origin_x) // site
                    covered[y].update(range(first, last + 1))
        elif kind == "master":
            masters[word[1]] = int(word[2])
        elif kind == "pin":
            pins[word[1]].append((word[2], int(word[3]), int(word[4])))

        elif kind == "region":
            regions.append((word[1], int(word[2]), int(word[3]), int(word[4]), int(word[5])))
        elif kind == "spare":
            spares[word[1]].append((word[2], word[3], word[4] == "tie"))
        else:
            raise SystemExit(f"spare_sites: unknown line: {line.strip()}")
    if site is None or not segments:
        raise SystemExit("spare_sites: no site or rows in the input")

    tie = "sg13g2_tielo"
    out = open(target, "w")
    for name, ax, ay, half_x, half_y in regions:
        candidates = []
        inside = {}
        for y, x0, orient, count in segments:
            if y < ay - half_y or y + height > ay + half_y:
                continue
            first, last = columns(origin_x, site, ax - half_x, ax + half_x)
            start = (x0 - origin_x) // site
            first, last = max(first + 1, start), min(last - 1, start + count - 1)
            for column in range(first, last + 1):
                inside[(y, column)] = (first, last, orient)
                x = origin_x + column * site
                candidates.append((abs(x - ax) + abs(y + height // 2 - ay), y, column))
        candidates.sort()
        order = sorted(spares[name], key=lambda item: -masters[item[1]])
        for instance, master, tied in order:
            width = masters[master] // site
            tie_width = masters[tie] // site
            found = None
            for distance, y, column in candidates:
                taken = blocked[y]
                first, last, orient = inside[(y, column)]
                if column + width - 1 > last:
                    continue
                if any(c in taken for c in range(column, column + width)):
                    continue
                if not reachable(pins[master], column, covered[y], site):
                    continue
                if not tied:
                    found = (y, column, None)
                    break
                for tie_column in (column + width, column - tie_width):
                    if tie_column < first or tie_column + tie_width - 1 > last:
                        continue
                    if any(c in taken for c in range(tie_column, tie_column + tie_width)):
                        continue
                    if reachable(pins[tie], tie_column, covered[y], site):
                        found = (y, column, tie_column)
                        break
                if found:
                    break
            if not found:
                raise SystemExit(f"spare_sites: no reachable site for {instance} in region {name}")
            y, column, tie_column = found
            orient = inside[(y, column)][2]
            blocked[y].update(range(column, column + width))
            print(f"place {instance} {origin_x + column * site} {y} {orient}", file=out)
            if tie_column is not None:
                blocked[y].update(range(tie_column, tie_column + tie_width))
                print(f"tie {instance} {origin_x + tie_column * site} {y} {orient}", file=out)
    out.close()


def row_index(segments, site):
    global origin_x
    origin_x = min(x0 for y, x0, orient, count in segments)
    if any((x0 - origin_x) % site for y, x0, orient, count in segments):
        raise SystemExit("spare_sites: rows off the site grid")
    return {y: orient for y, x0, orient, count in segments}


def columns(origin, site, x0, x1):
    return (x0 - origin) // site, (x1 - 1 - origin) // site


def reachable(pin_list, column, covered, site):
    tracks = defaultdict(set)
    for name, x0, x1 in pin_list:
        first = -(-(x0 + ENCLOSURE) // site)
        last = (x1 - ENCLOSURE) // site
        tracks[name].update(range(column + first, column + last + 1))
    return all(span - covered for span in tracks.values())


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
