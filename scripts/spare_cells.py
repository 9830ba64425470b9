#!/usr/bin/env python3
"""Spare cell clusters of a final DEF against the spare plan."""

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter, defaultdict

import used_spare_flops

# Radius within which the cells around a cluster name the module it serves
MODULE_RADIUS_UM = 60
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
REGISTER = "sg13g2_sdfrbp"
SPARE_FLOP = "sg13g2_sdf"
# Cells that are not the design's own when measuring how far a cluster stands from it
NOT_DESIGN = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tap")


class DefError(Exception):
    pass


def read_lef(paths):
    """Size (width, height), input pins and output pins of every macro."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        try:
            lef = open(path)
        except OSError as error:
            raise DefError(f"cannot read {path}: {error}")
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "inputs": set(), "outputs": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] in ("INPUT", "OUTPUT"):
                    master["inputs" if words[1] == "INPUT" else "outputs"].add(pin)
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return masters


def statements(handle, section, path):
    """Statements of a DEF section as word lists, with the line each starts on."""
    text = []
    start = None
    for number, line in handle:
        if line.startswith("END " + section):
            if text:
                raise DefError(f"{path}:{start}: statement without its ';' before END {section}")
            return
        if not text:
            start = number
        text.append(line)
        if line.rstrip().endswith(";"):
            words = " ".join(text).split()
            if words[0] != "-" or len(words) < 3:
                raise DefError(f"{path}:{start}: cannot read '{' '.join(words[:6])}'")
            yield start, words
            text = []
    raise DefError(f"{path}: section {section} has no end")


def placement(words, path, number):
    """(x, y, orientation) in DEF units of a component statement, or None when unplaced."""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
            place = words[index + 1:index + 6]
            try:
                if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                    raise ValueError
                return int(place[1]), int(place[2]), place[4]
            except ValueError:
                raise DefError(f"{path}:{number}: cannot read the placement of {words[1]}: {' '.join(place)}")
    return None


def connections(words, path, number):
    """(instance, pin) pairs of a net statement, up to its first attribute."""
    pairs = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        group = words[index:index + 4]
        if len(group) < 4 or group[0] != "(" or group[3] != ")":
            raise DefError(f"{path}:{number}: cannot read the connections of net {words[1]}: {' '.join(group)}")
        pairs.append((group[1], group[2]))
        index += 4
    return pairs


def read_def(path, with_nets):
    dbu = None
    components = {}
    nets = {}
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if line.startswith("UNITS "):
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
                dbu = int(words[3])
            elif line.startswith("COMPONENTS "):
                declared = int(words[1])
                for start, statement in statements(lines, "COMPONENTS", path):
                    components[statement[1]] = (statement[2], placement(statement, path, start))
                if len(components) != declared:
                    raise DefError(f"{path}: read {len(components)} components, the section declares {declared}")
            elif line.startswith("NETS ") and with_nets:
                declared = int(words[1])
                for start, statement in statements(lines, "NETS", path):
                    nets[statement[1]] = connections(statement, path, start)
                if len(nets) != declared:
                    raise DefError(f"{path}: read {len(nets)} nets, the section declares {declared}")
    if dbu is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not components:
        raise DefError(f"{path}: no COMPONENTS section")
    if with_nets and not nets:
        raise DefError(f"{path}: no NETS section")
    return dbu, components, nets


def read_anchors(path, plan):
    """Regions of the register clusters from the layout's anchor file, one
    "NAME X Y COUNT FARTHEST" line each, X and Y in um of the DEF."""
    clusters = plan.get("register_clusters")
    if clusters is None:
        raise DefError(f"{path}: the plan places no register clusters")
    regions = []
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 5:
                    raise ValueError
                x, y = float(words[1]), float(words[2])
                int(words[3])
                float(words[4])
            except ValueError:
                raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
            regions.append({"name": words[0], "kinds": clusters["kinds"], "at_um": [x, y]})
    if len(regions) != clusters["count"]:
        raise DefError(f"{path}: {len(regions)} anchors, the plan places {clusters['count']} register clusters")
    names = [region["name"] for region in regions + plan["regions"]]
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a region name is given twice")
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="spare plan (JSON)")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes and pins")
    parser.add_argument("--used", action="store_true",
                        help="count spares connected to nets other than their region's tie nets")
    parser.add_argument("--used-spare-flops", metavar="FILE",
                        help="spare flops that a metal fix has connected, one instance name a line; implies --used, "
                             "and a connected spare flop that the file does not list fails")
    parser.add_argument("--rst", action="store_true", help="print the clusters as a reStructuredText table")
    parser.add_argument("--anchors", help="anchors of the plan's register clusters as placed (NAME X Y COUNT FARTHEST)")
    parser.add_argument("--near-design", action="store_true",
                        help="fail a region whose anchor has no design cell within the plan's cluster radius")
    parser.add_argument("--split", metavar="REGION", action="append", default=[],
                        help="a region with an anchor pattern that may be placed as two halves, REGION_a and "
                             "REGION_b, whose kinds together make the region's set")
    parser.add_argument("--reach", nargs=2, metavar=("REGION", "UM"),
                        help="fail a register matching REGION's anchor pattern whose nearest spare of REGION, "
                             "tie cells aside, lies over UM um away")
    args = parser.parse_args()
    args.used = args.used or bool(args.used_spare_flops)

    try:
        listed = used_spare_flops.read(args.used_spare_flops) if args.used_spare_flops else None
        with open(args.plan) as handle:
            plan = json.load(handle)
        anchored = read_anchors(args.anchors, plan) if args.anchors else []
        if "register_clusters" in plan and not args.anchors:
            raise DefError(f"the plan places {plan['register_clusters']['count']} register clusters, "
                           f"and their anchors (--anchors) are not given")
        anchored_names = {region["name"] for region in plan["regions"] if "anchor" in region}
        for name in args.split + ([args.reach[0]] if args.reach else []):
            if name not in anchored_names:
                raise DefError(f"region {name} has no anchor pattern in {args.plan}")
        reach_limit = float(args.reach[1]) if args.reach else None
        masters = read_lef(args.lef)
        dbu, components, nets = read_def(args.def_path, args.used)
    except (OSError, ValueError, KeyError, DefError, used_spare_flops.ListError) as error:
        print(f"FAIL spare_cells: {error}")
        return 1

    prefix = plan["prefix"] + "_"
    radius = plan["cluster_radius_um"]
    failures = []

    def centre(name):
        master, place = components[name]
        if place is None:
            raise DefError(f"{name} is not placed")
        size = masters.get(master, {}).get("size")
        if size is None:
            raise DefError(f"no LEF size for {master} ({name})")
        width, height = size if place[2] in ("N", "S", "FN", "FS") else size[::-1]
        return place[0] / dbu + width / 2, place[1] / dbu + height / 2

    def short(master):
        return master[len("sg13g2_"):] if master.startswith("sg13g2_") else master

    # Regions placed as two halves, each half held to the region's radius
    # and its anchor pattern, and their kinds counted together
    halves = {}
    for name in args.split:
        parts = [f"{name}_a", f"{name}_b"]
        if any(component.startswith(f"{prefix}{part}_") for component in components for part in parts):
            halves[name] = parts
    regions = []
    for region in plan["regions"]:
        if region["name"] in halves:
            regions += [dict(region, name=part, half_of=region["name"]) for part in halves[region["name"]]]
        else:
            regions.append(region)
    regions += anchored
    sibling = {part: other for parts in halves.values() for part, other in zip(parts, parts[::-1])}

    # Planned names of each region, and the tie cells beside them. A half
    # may hold up to the region's count of each kind.
    planned = {}
    for region in regions:
        kinds = plan["kinds"][region["kinds"]]
        for master, count in kinds.items():
            for index in range(count):
                planned[f"{prefix}{region['name']}_{short(master)}_{index}"] = (region["name"], master)
    names = "|".join(re.escape(region["name"]) for region in regions)
    tie_cell = re.compile(rf"^{re.escape(prefix)}({names})_tie(lo|hi)_\d+$")
    ties = Counter()
    for name, (master, _) in components.items():
        if not name.startswith(prefix) or name in planned:
            continue
        found = tie_cell.match(name)
        if found and master.startswith("sg13g2_tie"):
            ties[found.group(1)] += 1
        else:
            failures.append(f"unplanned spare instance {name} ({master})")

    # Spares by region and kind, and each cluster's centre against its anchor
    try:
        spares = defaultdict(list)
        for name, (region, master) in planned.items():
            if name not in components:
                continue
            if components[name][0] != master:
                failures.append(f"{name} is a {components[name][0]}, the plan gives {master}")
                continue
            spares[region].append(name)
        others = [name for name in components if not name.startswith(prefix)]
        plain = {name: name.replace("\\", "") for name in others}
        placed = {region["name"]: {name: centre(name) for name in spares[region["name"]]} for region in regions}
        middles = {label: (sum(x for x, _ in members.values()) / len(members),
                           sum(y for _, y in members.values()) / len(members))
                   for label, members in placed.items() if members}
        clusters = {}
        for region in regions:
            label = region["name"]
            if "at_um" in region:
                anchor = tuple(region["at_um"])
            else:
                matched = [name for name in others if fnmatch.fnmatchcase(plain[name], region["anchor"])]
                if not matched:
                    failures.append(f"region {label}: no instance matches the anchor {region['anchor']}")
                    continue
                points = [centre(name) for name in matched]
                # a half's anchor from the instances nearer its own spares than the other half's
                if "half_of" in region and label in middles and sibling[label] in middles:
                    points = [point for point in points
                              if math.dist(point, middles[label]) <= math.dist(point, middles[sibling[label]])]
                    if not points:
                        failures.append(f"region {label}: no instance of {region['anchor']} is nearer its spares "
                                        f"than {sibling[label]}'s")
                        continue
                # the median, as the spares stage takes it
                middle_index = len(points) // 2
                anchor = (sorted(x for x, _ in points)[middle_index], sorted(y for _, y in points)[middle_index])
            members = placed[label]
            if not members:
                failures.append(f"region {label}: no spares")
                continue
            middle = middles[label]
            from_centre = max(math.dist(point, middle) for point in members.values())
            from_anchor = max(math.dist(point, anchor) for point in members.values())
            clusters[label] = {"centre": middle, "anchor": anchor, "from_centre": from_centre,
                               "from_anchor": from_anchor, "offset": math.dist(middle, anchor)}
            reach = region.get("radius_um", radius)
            if from_centre > reach:
                failures.append(f"region {label}: a spare lies {from_centre:.1f} um from the cluster centre, "
                                f"over {reach} um")
            if from_anchor > reach:
                failures.append(f"region {label}: a spare lies {from_anchor:.1f} um from its anchor "
                                f"({anchor[0]:.1f}, {anchor[1]:.1f}), over {reach} um")

        # Registers against the nearest cluster that holds the whole general set
        general = plan["kinds"]["general"]
        counts = {label: Counter(components[name][0] for name in spares[label]) for label in clusters}
        complete = [label for label in clusters if all(counts[label][master] >= count
                                                       for master, count in general.items())]
        registers = [name for name in others if components[name][0].startswith(REGISTER)]
        worst = (0.0, None, None)
        if not complete:
            failures.append("no cluster holds every kind of the general set")
        elif not registers:
            failures.append(f"no registers ({REGISTER}*) in the DEF")
        else:
            for name in registers:
                point = centre(name)
                distance, label = min((math.dist(point, clusters[label]["centre"]), label) for label in complete)
                worst = max(worst, (distance, plain[name], label))

        # Registers of a region's anchor pattern to the region's nearest spare
        reach = []
        if args.reach:
            name = args.reach[0]
            pattern = next(region["anchor"] for region in plan["regions"] if region["name"] == name)
            cells = {spare: point for label in halves.get(name, [name]) for spare, point in placed[label].items()}
            targets = [register for register in registers if fnmatch.fnmatchcase(plain[register], pattern)]
            if not cells:
                failures.append(f"reach of {name}: the region has no spares")
            elif not targets:
                failures.append(f"reach of {name}: no register ({REGISTER}*) matches {pattern}")
            else:
                for register in targets:
                    point = centre(register)
                    distance, spare = min((math.dist(point, cell), spare) for spare, cell in cells.items())
                    reach.append((distance, plain[register], spare))
                reach.sort(reverse=True)
                for distance, register, spare in reach:
                    if distance > reach_limit:
                        failures.append(f"register {register} is {distance:.1f} um from {spare}, the nearest spare "
                                        f"of {name}, over {reach_limit:g} um")

        # Nearest design cell to each anchor, spares, fill and diodes aside
        if args.near_design:
            design = [name for name in others
                      if components[name][1] is not None and masters.get(components[name][0], {}).get("size")
                      and not components[name][0].startswith(NOT_DESIGN) and not components[name][0].startswith("RM_")]
            points = [centre(name) for name in design]
            for label, cluster in clusters.items():
                cluster["to_design"] = min((math.dist(point, cluster["anchor"]) for point in points), default=math.inf)
                if cluster["to_design"] > radius:
                    failures.append(f"region {label}: no design cell within {radius} um of its anchor "
                                    f"(nearest {cluster['to_design']:.1f} um)")

        # Module most common among the named cells near each cluster
        near = {label: Counter() for label in clusters}
        for name in others:
            place = components[name][1]
            if place is None or "." not in plain[name]:
                continue
            point = None
            for label, cluster in clusters.items():
                if abs(place[0] / dbu - cluster["centre"][0]) > MODULE_RADIUS_UM + 10 \
                        or abs(place[1] / dbu - cluster["centre"][1]) > MODULE_RADIUS_UM + 10:
                    continue
                point = point or centre(name)
                if math.dist(point, cluster["centre"]) <= MODULE_RADIUS_UM:
                    near[label][plain[name].split(".")[0]] += 1
    except DefError as error:
        print(f"FAIL spare_cells: {error}")
        return 1
    modules = {}
    for label, count in near.items():
        if count:
            module, cells = count.most_common(1)[0]
            modules[label] = (module, 100.0 * cells / sum(count.values()))
        else:
            modules[label] = ("none", 0.0)

    # Missing spares and kinds, a split region's over both halves
    for region in regions:
        label = region["name"]
        if "half_of" in region:
            if label != halves[region["half_of"]][0]:
                continue
            parts = halves[region["half_of"]]
            have = Counter(components[name][0] for part in parts for name in spares[part])
            for master, count in plan["kinds"][region["kinds"]].items():
                if have[master] != count:
                    failures.append(f"region {region['half_of']} holds {have[master]} of {count} {master} "
                                    f"over its halves {' and '.join(parts)}")
            continue
        have = Counter(components[name][0] for name in spares[label])
        for master, count in plan["kinds"][region["kinds"]].items():
            if have[master] == 0:
                failures.append(f"region {label} lacks {master} (plans {count})")
            elif have[master] < count:
                absent = [name for name, value in planned.items()
                          if value == (label, master) and name not in spares[label]]
                failures.append(f"region {label} holds {have[master]} of {count} {master}, missing {', '.join(absent)}")

    kinds = list(dict.fromkeys(master for kind in plan["kinds"].values() for master in kind))
    if args.rst:
        header = ["Region", "x (um)", "y (um)", "Module nearby"] + [short(master) for master in kinds]
        rows = []
        for region in regions:
            label = region["name"]
            if label not in clusters:
                continue
            have = Counter(components[name][0] for name in spares[label])
            x, y = clusters[label]["centre"]
            rows.append([label, f"{x:.0f}", f"{y:.0f}", modules[label][0]] + [str(have[master]) for master in kinds])
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
        missing = [region["name"] for region in regions if region["name"] not in clusters]
        for label in missing:
            print(f"FAIL region {label}: no spares to list", file=sys.stderr)
        return 1 if missing else 0

    # Counts by kind and region
    planned_count = sum(sum(plan["kinds"][region["kinds"]].values()) for region in plan["regions"] + anchored)
    print(f"{args.def_path}: {planned_count} spares planned in {len(regions)} regions, "
          f"{sum(len(names) for names in spares.values())} found, {sum(ties.values())} tie cells")
    columns = [short(master)[:9] for master in kinds]
    print(f"{'region':<8} {'set':<9} " + " ".join(f"{column:>9}" for column in columns) + f" {'ties':>5}")
    for region in regions:
        label = region["name"]
        have = Counter(components[name][0] for name in spares[label])
        kind = plan["kinds"][region["kinds"]]
        if "half_of" in region:
            cells = [f"{have[master]}" if master in kind else "-" for master in kinds]
        else:
            cells = [f"{have[master]}/{kind[master]}" if master in kind else "-" for master in kinds]
        print(f"{label:<8} {region['kinds']:<9} " + " ".join(f"{cell:>9}" for cell in cells) + f" {ties[label]:>5}")
        if "half_of" in region and label == halves[region["half_of"]][1]:
            have = Counter(components[name][0] for part in halves[region["half_of"]] for name in spares[part])
            cells = [f"{have[master]}/{kind[master]}" if master in kind else "-" for master in kinds]
            print(f"{region['half_of']:<8} {'both':<9} " + " ".join(f"{cell:>9}" for cell in cells)
                  + f" {sum(ties[part] for part in halves[region['half_of']]):>5}")

    # Placement of each cluster
    print(f"cluster placement in um, radius {radius}, module by the named cells within {MODULE_RADIUS_UM} um"
          + (", nearest design cell to the anchor" if args.near_design else ""))
    design_column = f" {'to design':>9}" if args.near_design else ""
    print(f"{'region':<8} {'centre x':>9} {'centre y':>9} {'to anchor':>9} {'spread':>7} {'from anchor':>11}"
          f"{design_column}  module")
    for region in regions:
        label = region["name"]
        if label in clusters:
            cluster = clusters[label]
            module, share = modules[label]
            design_column = f" {cluster['to_design']:>9.1f}" if args.near_design else ""
            print(f"{label:<8} {cluster['centre'][0]:>9.1f} {cluster['centre'][1]:>9.1f} {cluster['offset']:>9.1f} "
                  f"{cluster['from_centre']:>7.1f} {cluster['from_anchor']:>11.1f}{design_column}  {module} ({share:.0f}%)")

    # Registers to the nearest complete cluster
    if worst[1]:
        limit = plan["max_register_distance_um"]
        print(f"register distance: {len(registers)} registers, {len(complete)} clusters with the general set, "
              f"farthest {worst[1]} at {worst[0]:.1f} um from {worst[2]} (limit {limit} um)")
        if worst[0] > limit:
            failures.append(f"register {worst[1]} is {worst[0]:.1f} um from the nearest cluster, over {limit} um")

    # Worst registers of the reach, farthest first
    if reach:
        name = args.reach[0]
        print(f"reach of {name}: {len(reach)} registers of its anchor pattern, nearest spare of "
              f"{', '.join(halves.get(name, [name]))} (tie cells aside), limit {reach_limit:g} um")
        for distance, register, spare in reach[:5]:
            print(f"  {distance:.1f} um {register} to {spare}")

    # Spares used by a metal fix, and the inputs of the others on their ties
    if args.used:
        pins = defaultdict(list)
        for net, pairs in nets.items():
            for instance, pin in pairs:
                if instance in planned:
                    pins[instance].append((pin, net))
        print("spares used (on a net other than their region's ties) and left")
        print(f"{'region':<8} {'spares':>6} {'used':>5} {'left':>5}")
        connected = []
        for region in regions:
            label = region["name"]
            tie_net = re.compile(rf"^{re.escape(prefix)}{re.escape(label)}_tie_\d+$")
            used = 0
            for name in spares[label]:
                if any(not tie_net.match(net) for _, net in pins[name]):
                    used += 1
                    connected.append(name)
                    continue
                master = masters.get(components[name][0], {})
                if not master.get("outputs"):
                    continue
                floating = sorted(master["inputs"] - {pin for pin, _ in pins[name]})
                if floating:
                    failures.append(f"{name}: input {', '.join(floating)} on no net")
            print(f"{label:<8} {len(spares[label]):>6} {used:>5} {len(spares[label]) - used:>5}")

        # Spare flops used against the fix's list
        if listed is not None:
            flops = [name for name in connected if components[name][0].startswith(SPARE_FLOP)]
            print(f"spare flops used: {', '.join(f'{name} ({planned[name][0]})' for name in flops) or 'none'}")
            for name in listed:
                if name not in planned or not planned[name][1].startswith(SPARE_FLOP):
                    failures.append(f"used spare flop {name} is no spare flop of the plan")
                elif name not in flops:
                    failures.append(f"used spare flop {name} is on its region's ties alone")
            for name in flops:
                if name not in listed:
                    failures.append(f"spare flop {name} is connected and not listed as used")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    wider = ", ".join(f"{r['name']} {r['radius_um']} um" for r in regions if "radius_um" in r)
    print(f"pass spare cells: every planned region holds its set within {radius} um" + (f" ({wider})" if wider else "")
          + (f", a design cell within {radius} um of every anchor" if args.near_design else "")
          + (f", every register of {args.reach[0]} within {reach[0][0]:.1f} um of its spares" if reach else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
