#!/usr/bin/env python3
"""Anchors of the general spare clusters: the registers grouped by k-means.

Reads the placed registers ("name x y" in um, one a line) and writes one line
a cluster, "NAME X Y COUNT FARTHEST", where X Y is the register nearest the
cluster's centre, so that every anchor lies on a placed design cell. The
start is deterministic (farthest point from the registers' median first), so
the same placement always gives the same anchors.
"""
import argparse
import math
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--rounds", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = []
    for line in open(args.registers):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"spare anchors: unreadable line: {line.strip()}")
        points.append((float(words[1]), float(words[2])))
    if len(points) < args.count:
        sys.exit(f"spare anchors: {len(points)} registers for {args.count} clusters")

    # Farthest-point start from the median register
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    middle = (xs[len(xs) // 2], ys[len(ys) // 2])
    centres = [min(points, key=lambda p: math.dist(p, middle))]
    nearest = [math.dist(p, centres[0]) for p in points]
    while len(centres) < args.count:
        index = max(range(len(points)), key=lambda i: (nearest[i], -i))
        centres.append(points[index])
        nearest = [min(d, math.dist(p, points[index])) for d, p in zip(nearest, points)]

    # Lloyd rounds
    for _ in range(args.rounds):
        groups = [[] for _ in centres]
        for p in points:
            groups[min(range(len(centres)), key=lambda c: math.dist(p, centres[c]))].append(p)
        moved = [(sum(p[0] for p in g) / len(g), sum(p[1] for p in g) / len(g)) if g else c
                 for g, c in zip(groups, centres)]
        if moved == centres:
            break
        centres = moved

    # The spare check bounds the distance from every register to its
    # cluster, so the centres then move to the middle of their farthest
    # registers (rounds of the Badoiu-Clarkson step), with the registers
    # assigned again after each round
    for _ in range(args.rounds):
        groups = [[] for _ in centres]
        for p in points:
            groups[min(range(len(centres)), key=lambda c: math.dist(p, centres[c]))].append(p)
        moved = []
        for centre, group in zip(centres, groups):
            x, y = centre
            for step in range(1, 60):
                far = max(group, key=lambda p: math.dist(p, (x, y)))
                x += (far[0] - x) / (step + 1)
                y += (far[1] - y) / (step + 1)
            moved.append((x, y))
        if max(max(math.dist(p, c) for p in g) for c, g in zip(moved, groups)) >= \
           max(max(math.dist(p, c) for p in g) for c, g in zip(centres, groups)):
            break
        centres = moved

    groups = [[] for _ in centres]
    for p in points:
        groups[min(range(len(centres)), key=lambda c: math.dist(p, centres[c]))].append(p)
    anchors = []
    for centre, group in zip(centres, groups):
        if not group:
            sys.exit("spare anchors: a cluster without registers")
        anchor = min(group, key=lambda p: math.dist(p, centre))
        farthest = max(math.dist(p, anchor) for p in group)
        anchors.append((anchor, len(group), farthest))
    anchors.sort(key=lambda a: (round(a[0][0]), round(a[0][1])))
    with open(args.out, "w") as out:
        for index, ((x, y), count, farthest) in enumerate(anchors):
            out.write(f"r{index:02d} {x:.3f} {y:.3f} {count} {farthest:.1f}\n")
    print(f"spare anchors: {len(anchors)} clusters of {len(points)} registers, "
          f"farthest register {max(a[2] for a in anchors):.1f} um from its anchor")


if __name__ == "__main__":
    main()
