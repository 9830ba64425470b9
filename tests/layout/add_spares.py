#!/usr/bin/env python3
"""Test input: a copy of a final DEF with the planned spares, tie cells and tie nets added."""

import argparse
import fnmatch
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from spare_cells import read_def, read_lef  # noqa: E402

# Cells in rows of six on an 8 um pitch around the anchor, so that a cluster
# stays well inside the plan's radius. Overlaps do not matter to the check.
PER_ROW = 6
PITCH_X = 8.0
PITCH_Y = 3.78


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    masters = read_lef(args.lef)
    dbu, components, _ = read_def(args.def_path, False)
    prefix = plan["prefix"]

    added = []
    nets = []
    for region in plan["regions"]:
        label = region["name"]
        if "at_um" in region:
            anchor = region["at_um"]
        else:
            points = [place for name, (_, place) in components.items()
                      if place and fnmatch.fnmatchcase(name.replace("\\", ""), region["anchor"])]
            anchor = [sum(point[0] for point in points) / len(points) / dbu,
                      sum(point[1] for point in points) / len(points) / dbu]
        cells = [(f"{prefix}_{label}_{master[len('sg13g2_'):]}_{index}", master)
                 for master, count in plan["kinds"][region["kinds"]].items() for index in range(count)]
        cells.append((f"{prefix}_{label}_tielo_0", "sg13g2_tielo"))
        rows = (len(cells) + PER_ROW - 1) // PER_ROW
        tied = []
        for index, (name, master) in enumerate(cells):
            x = anchor[0] + (index % PER_ROW - (PER_ROW - 1) / 2) * PITCH_X
            y = anchor[1] + (index // PER_ROW - (rows - 1) / 2) * PITCH_Y
            width, height = masters[master]["size"]
            added.append(f"    - {name} {master} + PLACED ( {round((x - width / 2) * dbu)} "
                         f"{round((y - height / 2) * dbu)} ) N ;\n")
            if masters[master]["outputs"] and master != "sg13g2_tielo":
                tied += [f"( {name} {pin} )" for pin in sorted(masters[master]["inputs"])]
        nets.append(f"    - {prefix}_{label}_tie_0 ( {prefix}_{label}_tielo_0 L_LO ) {' '.join(tied)} + USE SIGNAL ;\n")

    with open(args.def_path) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("COMPONENTS "):
                line = f"COMPONENTS {int(line.split()[1]) + len(added)} ;\n"
            elif line.startswith("END COMPONENTS"):
                out.writelines(added)
            elif line.startswith("NETS "):
                line = f"NETS {int(line.split()[1]) + len(nets)} ;\n"
            elif line.startswith("END NETS"):
                out.writelines(nets)
            out.write(line)
    print(f"{args.out}: {len(added)} spare and tie cells, {len(nets)} tie nets added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
