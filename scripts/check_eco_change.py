#!/usr/bin/env python3
"""Hold an ECO's final DEF to its start: macros unchanged, few standard cells touched."""

import argparse
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--final", required=True, help="DEF the ECO produced")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, required=True,
                        help="most standard cells added, resized and moved, in percent of the start's")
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

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"ECO change check: {len(failures)} failure(s) in {args.final}")
        return 1
    print(f"ECO change check: passed, {len(start_macros)} macros unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
