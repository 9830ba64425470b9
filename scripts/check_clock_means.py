#!/usr/bin/env python3
"""Mean clock arrivals in the functional timing models of one revision against another's."""

import argparse
import os
import re
import sys

CLOCKS = ("core_clk", "fab_clk")
COMMENT = re.compile(r'^\s*comment\s*:\s*"functional mode, port budgets count from the mean clock arrival '
                     r'at the registers: (?P<figures>[^"]*)"\s*;\s*$')
FIGURE = re.compile(r"^(?P<clock>\w+) (?P<ns>-?\d+\.\d+) ns$")


class ModelError(Exception):
    pass


def read_means(path, library):
    """Mean arrival in ps of each clock, from the library comment of a functional model."""
    try:
        handle = open(path)
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    name = None
    with handle:
        for number, line in enumerate(handle, 1):
            if name is None:
                found = re.match(r"^\s*library\s*\(\s*(\S+?)\s*\)\s*\{", line)
                if found:
                    name = found.group(1)
                    if name != library:
                        raise ModelError(f"{path}:{number}: library {name}, expected {library}")
                continue
            if re.match(r"^\s*cell\s*\(", line):
                break
            if not re.match(r"^\s*comment\s*:", line):
                continue
            found = COMMENT.match(line)
            if not found:
                raise ModelError(f"{path}:{number}: the library comment names no functional mean clock arrivals: "
                                 f"{line.strip()}")
            means = {}
            for figure in found.group("figures").split(", "):
                parts = FIGURE.match(figure)
                if not parts:
                    raise ModelError(f"{path}:{number}: cannot read '{figure}'")
                if parts.group("clock") in means:
                    raise ModelError(f"{path}:{number}: {parts.group('clock')} given twice")
                means[parts.group("clock")] = round(float(parts.group("ns")) * 1000)
            missing = [clock for clock in CLOCKS if clock not in means]
            if missing:
                raise ModelError(f"{path}:{number}: no figure for {', '.join(missing)}")
            return means
    if name is None:
        raise ModelError(f"{path}: no library group")
    raise ModelError(f"{path}: library {name} has no comment with the mean clock arrivals")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision", help="folder with the revision's models DESIGN_CORNER.lib")
    parser.add_argument("reference", help="folder with the reference revision's models")
    parser.add_argument("--design", default="rdm")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--limit", type=float, default=0.050, help="largest difference in ns")
    args = parser.parse_args()

    labels = [os.path.basename(os.path.normpath(folder)) for folder in (args.revision, args.reference)]
    if labels[0] == labels[1]:
        labels = ["revision", "reference"]
    limit = round(args.limit * 1000)
    failures = []
    rows = []
    for corner in args.corners:
        library = f"{args.design}_{corner}"
        means = []
        for folder in (args.revision, args.reference):
            try:
                means.append(read_means(os.path.join(folder, f"{library}.lib"), library))
            except ModelError as error:
                failures.append(f"{corner}: {error}")
        if len(means) < 2:
            continue
        for clock in CLOCKS:
            difference = means[0][clock] - means[1][clock]
            rows.append((corner, clock, means[0][clock], means[1][clock], difference))
            if abs(difference) > limit:
                failures.append(f"{corner} {clock}: {labels[0]} {means[0][clock] / 1000:.3f} ns, "
                                f"{labels[1]} {means[1][clock] / 1000:.3f} ns, "
                                f"difference {difference / 1000:+.3f} ns over {args.limit:.3f} ns")

    print(f"mean clock arrival at the registers in ns, functional models, {labels[0]} against {labels[1]}")
    print(f"{'corner':<7} {'clock':<9} {labels[0]:>9} {labels[1]:>9} {'difference':>10}")
    for corner, clock, value, reference, difference in rows:
        print(f"{corner:<7} {clock:<9} {value / 1000:>9.3f} {reference / 1000:>9.3f} {difference / 1000:>+10.3f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"CLOCK MEANS FAIL: {args.revision} against {args.reference}")
        return 1
    worst = max(abs(row[4]) for row in rows)
    print(f"CLOCK MEANS PASS: {labels[0]} within {worst / 1000:.3f} ns of {labels[1]} for both clocks at "
          f"{', '.join(args.corners)} (limit {args.limit:.3f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
