#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan plan."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

import used_spare_flops

ALLOWED_SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
NOT_COUNTED = ("sg13g2_fill_", "sg13g2_decap_")
EDGE_TOLERANCE = 1.0
# Spare flops stay off the chains, every input on a tie cell, until a metal fix uses them.
# One that a fix lists as used is a chain register, with its reset and scan enable driven.
SPARE = "spare_"
SPARE_TIED_PINS = ("D", "SCD", "SCE", "CLK", "RESET_B")
USED_DRIVEN_PINS = ("RESET_B", "SCE")


# Settings: plain Tcl "set NAME VALUE" lines at column 0, values in braces may
# span lines. A "source FILE" line at column 0 reads FILE's settings at that
# point, so that the lines after it override them. Indented lines belong to a
# block (an if or a loop) and are not settings.
def read_settings(path, settings=None):
    text = open(path).read()
    settings = {} if settings is None else settings
    position = 0
    pattern = re.compile(r"^(?:set (\w+) |source (\S+)[ \t]*$)", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        if match.group(2):
            read_settings(match.group(2), settings)
            position = match.end()
            continue
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


def tcl_list(value):
    words = []
    depth = 0
    word = ""
    for char in value:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions


def def_statements(lines):
    statement = []
    for line in lines:
        statement.extend(line.split())
        if statement and statement[-1].endswith(";"):
            yield statement
            statement = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}}
    lines = open(path).read().splitlines()
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(layout, section, body)
                section, body = None, []
            else:
                body.append(line)
            continue
        if words[0] == "UNITS":
            layout["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            layout["die"] = numbers[:4]
        elif words[0] == "ROW":
            layout["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
            section = words[0]
    dbu = layout["dbu"]
    layout["die"] = [value / dbu for value in layout["die"]]
    return layout


def parse_section(layout, section, body):
    dbu = None
    for statement in def_statements(body):
        if statement[0] != "-":
            continue
        if section == "COMPONENTS":
            name, cell = statement[1], statement[2]
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (word, float(statement[index + 2]), float(statement[index + 3]), statement[index + 5])
            layout["components"][name] = (cell, place)
        elif section == "PINS":
            name = statement[1]
            if "POWER" in statement or "GROUND" in statement:
                continue
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED"):
                    place = (float(statement[index + 2]), float(statement[index + 3]))
            layout["pins"][name] = place
        elif section == "BLOCKAGES":
            if statement[1] == "PLACEMENT":
                numbers = [float(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                layout["blockages"].append(numbers[:4])
        elif section == "NETS":
            name = statement[1]
            connections = []
            index = 2
            while index < len(statement) and statement[index] == "(":
                connections.append((statement[index + 1], statement[index + 2]))
                index += 4
            layout["nets"][name] = connections


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-window", metavar="INTERFACE=SETTING",
                        help="give an interface the window of another setting, as revision B does for dec")
    parser.add_argument("--used-spare-flops", metavar="FILE",
                        help="spare flops that a metal fix has connected, one instance name a line")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
    except OSError as error:
        print(f"FAIL cannot read the settings: {error}")
        return 1
    try:
        used = set(used_spare_flops.read(args.used_spare_flops)) if args.used_spare_flops else set()
    except used_spare_flops.ListError as error:
        print(f"FAIL {error}")
        return 1
    sizes, directions = read_lef(args.lef)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    check = Check()

    # Outline
    site_width = float(settings["site_width"])
    row_height = float(settings["row_height"])
    core_x = float(settings["core_margin_x"])
    core_y = float(settings["core_margin_y"])
    core_w = int(settings["core_sites"]) * site_width
    core_h = int(settings["core_rows"]) * row_height
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    check.expect(abs(die_x1 - die_x0 - core_w - 2 * core_x) < 0.01 and abs(die_y1 - die_y0 - core_h - 2 * core_y) < 0.01,
                 f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um does not match the settings' core and margins")
    # A revision that sets die_aspect holds the die to it within a site of its
    # width; without it the core keeps revision A's 4:1 within 1%
    aspect_label = "aspect"
    if "die_aspect" in settings:
        aspect_label = "die aspect"
        die_w, die_h = die_x1 - die_x0, die_y1 - die_y0
        planned_aspect = float(settings["die_aspect"])
        aspect = die_w / die_h
        check.expect(abs(die_w - planned_aspect * die_h) <= site_width,
                     f"die {die_w:.2f} x {die_h:.2f} um is {aspect:.4f}:1, planned {planned_aspect:g}:1 "
                     f"within a site ({site_width} um) of its width")
    else:
        aspect = core_w / core_h
        check.expect(abs(aspect - 4.0) <= 0.04, f"core aspect ratio {aspect:.3f}, planned 4:1 within 1%")

    # Utilization: standard cells and macros over the core, no fill or decap
    area = 0.0
    for name, (cell, place) in layout["components"].items():
        if cell.startswith(NOT_COUNTED):
            continue
        if not check.expect(cell in sizes, f"cell {cell} of {name} is in no LEF given"):
            continue
        check.expect(place is not None, f"instance {name} is not placed")
        area += sizes[cell][0] * sizes[cell][1]
    utilization = 100.0 * area / (core_w * core_h)
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.1f}% is outside {target:.0f} +/- {tolerance:.0f}%")

    # Macros: row, column and orientation
    macro_cells = tcl_list(settings["macro_cells"])
    macros = {name: place for name, (cell, place) in layout["components"].items() if cell in macro_cells}
    columns = [float(x) for x in tcl_list(settings["macro_columns"])]
    rows = tcl_list(settings["macro_rows"])
    halo = float(settings["macro_halo"])
    expected = set()
    macro_boxes = []
    row_names = {}
    for row, y, orient, wrappers in zip(rows[0::4], rows[1::4], rows[2::4], rows[3::4]):
        row_names[round(core_y + float(y), 2)] = row
        for x, wrapper in zip(columns, tcl_list(wrappers)):
            name = next((name for name in macros if re.fullmatch(re.escape(wrapper) + r"[./]u_mem", name.replace("\\", ""))), None)
            if not check.expect(name is not None, f"no SRAM under wrapper {wrapper}"):
                continue
            expected.add(name)
            status, mx, my, def_orient = macros[name]
            check.expect(status in ("FIXED", "FIRM"), f"{name} is {status}, not fixed")
            check.expect(def_orient == ORIENTATIONS[orient],
                         f"{name} in row {row} is {def_orient}, planned {orient} ({ORIENTATIONS[orient]})")
            check.expect(abs(mx / dbu - core_x - x) < 0.01 and abs(my / dbu - core_y - float(y)) < 0.01,
                         f"{name} at ({mx / dbu - core_x:.2f}, {my / dbu - core_y:.2f}) in the core, planned ({x}, {y})")
            width, height = sizes[layout["components"][name][0]]
            macro_boxes.append((name, mx / dbu, my / dbu, mx / dbu + width, my / dbu + height))
    check.expect(set(macros) == expected, f"SRAMs outside the plan: {sorted(set(macros) - expected)}")

    # Keep-outs: the south windows free of macros, channels blocked, rows cut by the halo
    revision_b_window = tcl_list(settings["revision_b_window"])
    side, window_from, window_to = revision_b_window if revision_b_window else (None, None, None)
    pin_windows = tcl_list(settings["pin_windows"])
    planned_windows = list(pin_windows)
    moved_interface = None
    if args.pin_window:
        moved_interface, setting = args.pin_window.split("=", 1)
        names = pin_windows[0::5]
        if moved_interface not in names or setting not in settings:
            print(f"FAIL --pin-window {args.pin_window}: no interface {moved_interface} or setting {setting}")
            return 1
        if len(tcl_list(settings[setting])) != 3:
            print(f"FAIL --pin-window {args.pin_window}: {setting} is not a side and a window")
            return 1
        index = 5 * names.index(moved_interface)
        pin_windows[index + 1:index + 4] = tcl_list(settings[setting])
    south = [(float(window_from), float(window_to))] if revision_b_window else []
    for interface, edge, start, end, patterns in zip(*(planned_windows[index::5] for index in range(5))):
        if edge == "bottom":
            south.append((float(start), float(end)))
    for name, x0, y0, x1, y1 in macro_boxes:
        for start, end in south:
            check.expect(x1 - core_x <= start or x0 - core_x >= end,
                         f"{name} overlaps the south window x {start:.0f} to {end:.0f}")
    blockages = [[value / dbu for value in box] for box in layout["blockages"]]

    def covered(box):
        return any(b[0] <= box[0] + 0.01 and b[1] <= box[1] + 0.01 and b[2] >= box[2] - 0.01 and b[3] >= box[3] - 0.01
                   for b in blockages)

    array_x0 = min(box[1] for box in macro_boxes) if macro_boxes else 0
    array_x1 = max(box[3] for box in macro_boxes) if macro_boxes else 0
    lowest = min(box[2] for box in macro_boxes) if macro_boxes else 0
    highest = max(box[4] for box in macro_boxes) if macro_boxes else 0
    by_row = defaultdict(list)
    for name, x0, y0, x1, y1 in macro_boxes:
        by_row[round(y0, 2)].append((x0, y0, x1, y1))
    if "edge_keepout" in settings:
        # The gaps beside each SRAM row, halo included, and a strip to the
        # south or north edge only where a row lies within edge_keepout of it
        edge_keepout = float(settings["edge_keepout"])
        for row_y, row_boxes in by_row.items():
            row = row_names.get(row_y, f"at y {row_y:.2f}")
            row_boxes.sort()
            bottom = min(box[1] for box in row_boxes)
            top = max(box[3] for box in row_boxes)
            for left, right in zip(row_boxes, row_boxes[1:]):
                gap = (left[2], bottom - halo, right[0], top + halo)
                check.expect(covered(gap), f"no placement blockage over the gap x {gap[0]:.2f} to {gap[2]:.2f}, "
                                           f"y {gap[1]:.2f} to {gap[3]:.2f}")
            if bottom - core_y < edge_keepout:
                check.expect(covered((array_x0, core_y, array_x1, bottom)),
                             f"no placement blockage between SRAM row {row} and the south edge, "
                             f"{bottom - core_y:.2f} um away")
            if core_y + core_h - top < edge_keepout:
                check.expect(covered((array_x0, top, array_x1, core_y + core_h)),
                             f"no placement blockage between SRAM row {row} and the north edge, "
                             f"{core_y + core_h - top:.2f} um away")
    else:
        for row_boxes in by_row.values():
            row_boxes.sort()
            for left, right in zip(row_boxes, row_boxes[1:]):
                gap = (left[2], left[1], right[0], left[3])
                check.expect(covered(gap), f"no placement blockage over the gap x {gap[0]:.2f} to {gap[2]:.2f}, y {gap[1]:.2f}")
        check.expect(covered((array_x0, core_y, array_x1, lowest)), "no placement blockage under the array's south edge")
        check.expect(covered((array_x0, highest, array_x1, core_y + core_h)), "no placement blockage over the array's north edge")
    for words in layout["rows"]:
        x, y = float(words[3]) / dbu, float(words[4]) / dbu
        count = int(words[7])
        step = float(words[11]) / dbu if len(words) > 11 else site_width
        for name, x0, y0, x1, y1 in macro_boxes:
            overlap = x < x1 + halo - 0.01 and x + count * step > x0 - halo + 0.01 and y < y1 + halo - 0.01 and y + row_height > y0 - halo + 0.01
            if not check.expect(not overlap, f"row {words[1]} reaches into the halo of {name}"):
                break

    # Pins by interface: side and window
    sides = {}
    for name, place in layout["pins"].items():
        if not check.expect(place is not None, f"pin {name} is not placed"):
            continue
        x, y = place[0] / dbu, place[1] / dbu
        if abs(y - die_y1) < EDGE_TOLERANCE:
            sides[name] = ("top", x - core_x)
        elif abs(y - die_y0) < EDGE_TOLERANCE:
            sides[name] = ("bottom", x - core_x)
        elif abs(x - die_x0) < EDGE_TOLERANCE:
            sides[name] = ("left", y - core_y)
        elif abs(x - die_x1) < EDGE_TOLERANCE:
            sides[name] = ("right", y - core_y)
        else:
            check.expect(False, f"pin {name} at ({x:.2f}, {y:.2f}) is on no edge")
    pin_free_sides = tcl_list(settings.get("pin_free_sides", ""))
    for name, (edge, along) in sides.items():
        plain = name.replace("\\", "")
        check.expect(edge not in pin_free_sides, f"pin {plain} lies on the {edge} edge, which carries no pins")
        window = None
        for interface, side_name, start, end, patterns in zip(*(pin_windows[index::5] for index in range(5))):
            if any(fnmatch.fnmatchcase(plain, pattern) for pattern in tcl_list(patterns)):
                window = (interface, side_name, float(start), float(end))
                break
        if not check.expect(window is not None, f"pin {plain} belongs to no interface window"):
            continue
        interface, side_name, start, end = window
        check.expect(edge == side_name and start - 0.5 <= along <= end + 0.5,
                     f"pin {plain} ({interface}) lies on the {edge} edge at {along:.1f} um, planned {side_name} {start:.0f} to {end:.0f}")
        if revision_b_window and edge == side and interface != moved_interface:
            check.expect(not float(window_from) <= along <= float(window_to),
                         f"pin {plain} lies in the revision B window")

    # Routing layers
    for key in ("signal_layers", "clock_layers"):
        low, high = tcl_list(settings[key])
        check.expect(low in ALLOWED_SIGNAL_LAYERS and high in ALLOWED_SIGNAL_LAYERS
                     and ALLOWED_SIGNAL_LAYERS.index(low) <= ALLOWED_SIGNAL_LAYERS.index(high),
                     f"{key} {low}-{high} leave Metal1 to Metal5")

    check_scan(check, settings, layout, directions, used)

    if check.failures:
        for failure in check.failures:
            print(f"FAIL {failure}")
        print(f"floorplan check: {len(check.failures)} failure(s) in {args.def_file}")
        return 1
    print(f"floorplan check: passed, utilization {utilization:.1f}%, {aspect_label} {aspect:.3f}, "
          f"{len(macros)} SRAMs, {len(layout['pins'])} pins, {settings['scan_chains']} scan chains")
    return 0


def check_scan(check, settings, layout, directions, used):
    components = layout["components"]
    twins = tcl_list(settings["scan_flops"])
    plain_flops = set(twins[0::2])
    scan_cells = set(twins[1::2])
    chains = int(settings["scan_chains"])
    clocks = tcl_list(settings["scan_clocks"])

    # Nets by pin, and the driver of each net
    net_of = {}
    driver = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst != "PIN":
                cell = components.get(inst, (None, None))[0]
                if directions.get(cell, {}).get(pin) == "OUTPUT":
                    driver[net] = (inst, pin)
        if any(inst == "PIN" for inst, pin in connections) and net not in driver:
            port = next(pin for inst, pin in connections if inst == "PIN")
            driver[net] = ("PIN", port)

    def clock_of(inst):
        inverted = False
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None, inverted
            source, pin = driver[net]
            if source == "PIN":
                return pin, inverted
            cell = components[source][0]
            if "_inv_" in cell:
                inverted = not inverted
                net = net_of.get((source, "A"))
            elif "_buf_" in cell or "dlygate" in cell:
                net = net_of.get((source, "A"))
            elif pin == "GCLK":
                net = net_of.get((source, "CLK"))
            else:
                return None, inverted
        return None, inverted

    for name, (cell, place) in components.items():
        check.expect(cell not in plain_flops, f"flop {name} ({cell}) has no scan twin")

    # Repair may put buffers and inverter pairs into a chain
    def successors(net, seen, inverted=False):
        found = []
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, inverted))
                continue
            cell = components[inst][0]
            if pin == "SCD":
                found.append((inst, pin, inverted))
            elif pin == "A" and inst not in seen and ("_buf_" in cell or "dlygate" in cell):
                seen.add(inst)
                found.extend(successors(net_of.get((inst, "X")), seen, inverted))
            elif pin == "A" and inst not in seen and "_inv_" in cell:
                seen.add(inst)
                found.extend(successors(net_of.get((inst, "Y")), seen, not inverted))
        return found

    # A synchronizer's first stage takes D from a port, a tie cell or the
    # other domain, and its Q feeds only the D of the second stage.
    def sync_first(inst):
        source = driver.get(net_of.get((inst, "D")))
        own = clock_of(inst)[0]
        if source is None or source[0] == "PIN" or "tie" in components[source[0]][0]:
            from_outside = True
        else:
            from_outside = components[source[0]][0] in scan_cells and clock_of(source[0])[0] != own
        loads = [(load, pin) for load, pin in layout["nets"].get(net_of.get((inst, "Q")), [])
                 if load != inst and load != "PIN" and pin not in ("SCD", "A")]
        return (from_outside and len(loads) == 1 and loads[0][1] == "D"
                and components[loads[0][0]][0] in scan_cells and clock_of(loads[0][0])[0] == own)

    on_chain = set()
    for index in range(chains):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        flops = []
        end = None
        seen = set()
        while net is not None:
            following = successors(net, seen)
            if not check.expect(len(following) == 1, f"chain {index}: {len(following)} scan successors after {flops[-1] if flops else 'scan_in'}"):
                break
            inst, pin, inverted = following[0]
            check.expect(not inverted, f"chain {index}: the data reaching {inst} {pin} is inverted")
            if inst == "PIN":
                end = pin
                break
            if not check.expect(inst not in on_chain, f"chain {index}: {inst} is stitched twice"):
                break
            flops.append(inst)
            on_chain.add(inst)
            net = net_of.get((inst, "Q"))
        if not check.expect(end == f"scan_out[{index}]", f"chain {index} from scan_in[{index}] ends at {end}"):
            continue
        domains = set()
        falling_seen_after_rising = False
        rising = False
        for inst in flops:
            clock, falling = clock_of(inst)
            domains.add(clock)
            if falling and rising:
                falling_seen_after_rising = True
            rising = rising or not falling
        check.expect(len(domains) == 1 and None not in domains, f"chain {index} spans clock domains {sorted(map(str, domains))}")
        check.expect(not falling_seen_after_rising, f"chain {index} has a falling-edge flop behind a rising-edge one")
        if flops:
            check.expect(not sync_first(flops[-1]), f"chain {index} ends on {flops[-1]}, a synchronizer's first stage")
        print(f"chain {index}: {len(flops)} flops on {', '.join(sorted(map(str, domains)))}")
    scan_flops = {name for name, (cell, place) in components.items() if cell in scan_cells}
    spares = {name for name in scan_flops if name.startswith(SPARE)}
    check.expect(scan_flops - spares == on_chain - spares, f"{len(scan_flops - spares - on_chain)} scan flops on no chain")

    # Used spare flops: on a chain, clocked from a scan clock, reset and scan enable driven
    for name in sorted(used):
        if not check.expect(name in spares, f"used spare flop {name} is no spare scan flop of the layout"):
            continue
        check.expect(name in on_chain, f"used spare flop {name} is on no chain")
        clock = clock_of(name)[0]
        check.expect(clock in clocks, f"used spare flop {name} takes its clock from {clock or 'no clock port'}")
        for pin in USED_DRIVEN_PINS:
            source = driver.get(net_of.get((name, pin)))
            check.expect(source is not None and (source[0] == "PIN" or "_tie" not in components[source[0]][0]),
                         f"used spare flop {name} has {pin} on {'a tie cell' if source else 'no driven net'}")
    if used:
        print(f"{len(used & spares & on_chain)} of {len(used)} used spare flops on the chains ({', '.join(sorted(used))})")

    # Spare flops: off the chains, inputs tied
    held = 0
    unused = spares - used
    for name in sorted(unused):
        loose = [pin for pin in SPARE_TIED_PINS
                 if "_tie" not in components.get(driver.get(net_of.get((name, pin)), ("",))[0], ("",))[0]]
        check.expect(name not in on_chain, f"spare flop {name} is on a chain")
        check.expect(not loose, f"spare flop {name} has {', '.join(loose)} on no tie cell")
        held += name not in on_chain and not loose
    if unused:
        print(f"{held} of {len(unused)} {'unused ' if used else ''}spare flops ({SPARE}*) off the chains "
              f"with {', '.join(SPARE_TIED_PINS)} tied")


if __name__ == "__main__":
    sys.exit(main())
