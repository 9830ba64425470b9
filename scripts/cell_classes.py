#!/usr/bin/env python3
"""Count the instances of a placed or routed DEF by class."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Cells that the flow inserts, by instance name. Setup and electrical repair
# share some prefixes (a setup repair also names buffers fanoutN), so they
# are one class. Logic that setup repair rebuilds (remapN) stays logic.
INSERTED = [
    ("clock tree buffers", r"(eco_)?clk(buf|inv)_"),
    ("reset and scan enable tree buffers", r"(eco_)?(rst|scan)buf_"),
    ("hold buffers", r"hold\d+$"),
    ("repair buffers", r"(rebuffer|split|clone|load_slew|max_cap|fanout|wire|max_length)\d+(_\d+)?$"),
    ("port buffers", r"(input|output)\d+$"),
]

CLASSES = [
    "logic",
    "registers",
    "scan lockup latches",
    "tie cells",
    "clock tree buffers",
    "reset and scan enable tree buffers",
    "clock gates",
    "hold buffers",
    "repair buffers",
    "port buffers",
    "antenna diodes",
    "taps",
    "fill",
    "macros",
]
FIXED = ["macros", "antenna diodes", "taps", "fill"]
# Spare cells for metal fixes and the tie cells that hold their inputs, by
# instance name. They are counted apart from the design's standard cells.
SPARE = "spare_"
SPARES = ["spare cells", "spare tie cells"]


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "CLASS":
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and len(words) == 2 and words[0] == "END" and words[1] == master:
                    master = None
    return classes


def statements(def_file, section):
    """Yield the ';'-terminated statements of a DEF section."""
    inside = False
    text = []
    for line in def_file:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def classify(name, master, lef_class):
    leaf = name.split(".")[-1].split("/")[-1]
    if name.startswith(SPARE):
        return "spare tie cells" if re.search(r"_tie(hi|lo)$", master) else "spare cells"
    if lef_class.startswith("BLOCK"):
        return "macros"
    if "SPACER" in lef_class or name.startswith("FILLER_"):
        return "fill"
    if "WELLTAP" in lef_class or "tap" in master:
        return "taps"
    if "ANTENNACELL" in lef_class:
        return "antenna diodes"
    if re.search(r"_tie(hi|lo)$", master):
        return "tie cells"
    if re.search(r"_s?lgcp_", master):
        return "clock gates"
    for label, pattern in INSERTED:
        if re.match(pattern, leaf):
            return label
    if re.search(r"_dl(l|h)r?q?_", master):
        return "scan lockup latches"
    if re.search(r"_s?(dfr|dfb|edf)", master):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ties", action="store_true", help="also list the loads per tie cell")
    args = parser.parse_args()

    lef_classes = read_lef_classes(args.lef)
    counts = Counter()
    repair_prefixes = Counter()
    masters_by_class = defaultdict(Counter)
    class_of = {}
    with open(args.def_path) as def_file:
        for statement in statements(def_file, "COMPONENTS"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1].replace("\\", ""), words[2]
            if master not in lef_classes:
                sys.exit(f"cell_classes: master {master} of {name} is in no LEF given")
            label = classify(name, master, lef_classes[master])
            counts[label] += 1
            masters_by_class[label][master] += 1
            if label == "repair buffers":
                repair_prefixes[re.match(r"[a-z_]+", name.split(".")[-1]).group(0)] += 1
            class_of[name] = (label, master)

        tie_loads = {"tie cells": Counter(), "spare tie cells": Counter()}
        if args.ties:
            for statement in statements(def_file, "NETS"):
                connections = statement.split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                drivers = [inst.replace("\\", "") for inst, pin in pins if pin in ("L_HI", "L_LO")]
                label = class_of.get(drivers[0], ("",))[0] if len(drivers) == 1 else ""
                if label in tie_loads:
                    tie_loads[label][len(pins) - 1] += 1

    if not counts:
        sys.exit(f"cell_classes: no components in {args.def_path}")

    width = max(len(label) for label in CLASSES)
    print(f"{'class':<{width}}  {'instances':>9}  most used cells")
    placed = 0
    for label in CLASSES:
        if label in FIXED:
            continue
        cells = ", ".join(f"{master} {count}" for master, count in masters_by_class[label].most_common(3))
        print(f"{label:<{width}}  {counts[label]:>9}  {cells}")
        placed += counts[label]
    print(f"{'standard cells':<{width}}  {placed:>9}")
    for label in SPARES:
        if counts[label]:
            cells = ", ".join(f"{master} {count}" for master, count in masters_by_class[label].most_common(3))
            print(f"{label:<{width}}  {counts[label]:>9}  {cells}")
    for label in FIXED:
        print(f"{label:<{width}}  {counts[label]:>9}")
    prefixes = ", ".join(f"{prefix} {count}" for prefix, count in repair_prefixes.most_common())
    print(f"repair buffers by name: {prefixes}")
    if args.ties:
        for label, loads_by_count in tie_loads.items():
            if loads_by_count or label == "tie cells":
                spread = ", ".join(f"{loads} loads: {count}" for loads, count in sorted(loads_by_count.items()))
                print(f"{label} by load count: {spread}")


if __name__ == "__main__":
    main()
