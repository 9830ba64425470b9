#!/usr/bin/env python3
"""Hold an ECO's final DEF to its start: macros unchanged, few standard cells touched."""

import argparse
import hashlib
import re
import sys
from collections import Counter

NOT_COUNTED = ("sg13g2_fill_", "sg13g2_decap_")


def block_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                masters.add(macro)
    return masters


# Instance name -> (master, status, x, y, orientation) from the COMPONENTS section
def read_components(path):
    components = {}
    inside = False
    statement = []
    declared = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if statement[0] != "-":
            raise ValueError(f"{path}: cannot read the component statement {' '.join(statement[:6])}")
        name, master = statement[1], statement[2]
        place = (None, None, None, None)
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (word, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
        components[name] = (master,) + place
        statement = []
    if declared is None or len(components) != declared:
        raise ValueError(f"{path}: read {len(components)} components, the section declares {declared}")
    return components


# Net name -> digest of its routing statement, from the NETS section
def read_routes(path):
    routes = {}
    inside = False
    name = None
    digest = None
    declared = None
    for line in open(path):
        words = line.split()
        if not inside:
            if words and words[0] == "NETS":
                inside = True
                declared = int(words[1])
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if words and words[0] == "-":
            name = words[1]
            digest = hashlib.blake2b(digest_size=12)
        if name is None:
            raise ValueError(f"{path}: cannot read the net statement {line.strip()[:60]}")
        digest.update(line.strip().encode())
        if line.rstrip().endswith(";"):
            routes[name] = digest.hexdigest()
            name = None
    if declared is None or len(routes) != declared:
        raise ValueError(f"{path}: read {len(routes)} nets, the section declares {declared}")
    return routes


CELL_CLASSES = [
    ("clock tree", r"^(clkbuf_|eco_clkbuf_)"),
    ("reset and scan enable trees", r"^(rstbuf_|scanbuf_|eco_rstbuf_|eco_scanbuf_)"),
    ("ECO cones", r"^eco_[0-9]"),
    ("ECO ties", r"^eco_tie"),
    ("repair", r"^(load_slew|rebuffer|fanout|max_cap|split|wire|clone|gate_clone|hold|input|output|dec_repeater)"),
    ("synthesized logic", r"^_[0-9]+_$"),
]


def cell_class(name, master):
    if re.match(r"^sg13g2_s?df", master):
        return "registers"
    if re.match(r"^sg13g2_s?lgcp", master):
        return "clock gates"
    if re.match(r"^sg13g2_tie", master):
        return "ties"
    for label, pattern in CELL_CLASSES:
        if re.match(pattern, name):
            return label
    return "other"


def net_class(name):
    if re.match(r"^(core_clk|fab_clk|clk_|eco_clk_leaf)", name) or "gclk" in name:
        return "clock"
    if re.match(r"^(rst_|scan_scan_en|eco_rst_leaf|eco_scan_leaf)", name):
        return "reset and scan enable trees"
    return "signal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--final", required=True, help="DEF the ECO produced")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, required=True,
                        help="most standard cells added, resized and moved, in percent of the start's")
    parser.add_argument("--keep-clock-tree", action="store_true",
                        help="the start's clock gates and tree buffers (clkbuf_*) keep their cell and place")
    parser.add_argument("--classes", action="store_true",
                        help="count the changed cells and rerouted nets by class")
    args = parser.parse_args()

    blocks = block_masters(args.lef)
    start = read_components(args.start)
    final = read_components(args.final)
    failures = []

    # Macros: the same instances, masters, places, orientations and status
    start_macros = {name: value for name, value in start.items() if value[0] in blocks}
    final_macros = {name: value for name, value in final.items() if value[0] in blocks}
    if not start_macros:
        failures.append("the start has no macro of the LEF files given")
    for name in sorted(set(start_macros) | set(final_macros)):
        before = start_macros.get(name)
        after = final_macros.get(name)
        if before != after:
            failures.append(f"macro {name} changed: {before} -> {after}")

    # Standard cells by class of change
    def counted(value):
        return value[0] not in blocks and not value[0].startswith(NOT_COUNTED)

    start_cells = {name: value for name, value in start.items() if counted(value)}
    final_cells = {name: value for name, value in final.items() if counted(value)}
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = []
    moved = []
    for name in set(start_cells) & set(final_cells):
        before, after = start_cells[name], final_cells[name]
        if before[0] != after[0]:
            resized.append(name)
        if before[1:] != after[1:]:
            moved.append(name)
    if not start_cells:
        print(f"FAIL the start {args.start} has no standard cells")
        return 1
    touched = len(added) + len(resized) + len(moved)
    limit = int(len(start_cells) * args.limit_pct / 100.0)

    print(f"start: {len(start_cells)} standard cells, {len(start_macros)} macros")
    print(f"added {len(added)}, resized {len(resized)}, moved {len(moved)}, removed {len(removed)}")
    print(f"added + resized + moved: {touched} of at most {limit} ({100.0 * touched / len(start_cells):.2f}% "
          f"against {args.limit_pct:g}%)")
    if touched > limit:
        failures.append(f"{touched} standard cells added, resized or moved, over the limit of {limit}")

    # Clock tree: the trunk, branches, leaves and gates of the start as placed
    if args.keep_clock_tree:
        tree = {name: value for name, value in start_cells.items()
                if name.startswith("clkbuf_") or re.match(r"^sg13g2_s?lgcp", value[0])}
        if not tree:
            failures.append("the start has no clock tree cells (clkbuf_* or clock gates)")
        changed = [name for name in sorted(tree) if final_cells.get(name) != tree[name]]
        print(f"clock tree: {len(tree)} buffers and gates of the start, {len(changed)} changed or removed")
        for name in changed[:20]:
            failures.append(f"clock tree cell {name} changed: {tree[name]} -> {final_cells.get(name)}")

    if args.classes:
        print("cells by class: added, removed, resized, moved")
        rows = Counter()
        for kind, names, side in (("added", added, final_cells), ("removed", removed, start_cells),
                                  ("resized", resized, final_cells), ("moved", moved, final_cells)):
            for name in names:
                rows[(cell_class(name, side[name][0]), kind)] += 1
        for label in sorted({label for label, _ in rows}):
            print(f"  {label:30s} {rows[(label, 'added')]:6d} {rows[(label, 'removed')]:6d} "
                  f"{rows[(label, 'resized')]:6d} {rows[(label, 'moved')]:6d}")
        start_routes, final_routes = read_routes(args.start), read_routes(args.final)
        nets = Counter()
        for name in set(start_routes) | set(final_routes):
            if start_routes.get(name) != final_routes.get(name):
                kind = "new" if name not in start_routes else "gone" if name not in final_routes else "rerouted"
                nets[(net_class(name), kind)] += 1
        print("nets by class: rerouted, new, gone")
        for label in sorted({label for label, _ in nets}):
            print(f"  {label:30s} {nets[(label, 'rerouted')]:6d} {nets[(label, 'new')]:6d} {nets[(label, 'gone')]:6d}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"ECO change check: {len(failures)} failure(s) in {args.final}")
        return 1
    print(f"ECO change check: passed, {len(start_macros)} macros unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
