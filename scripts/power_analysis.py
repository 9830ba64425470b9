#!/usr/bin/env python3
"""Power of a signed-off layout by unit, clock tree level, register group, SRAM and hold buffer."""

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
RUN_FIGURES = ["workload_ns"]
POWER_FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACCESS_FIELDS = ["macro", "reads", "writes", "clear_writes", "unused_reads", "cycles", "time_ns"]
HOLD_FIELDS = ["instance", "master", "area_um2", "slack_ns", "cell_delay_ns", "path_hold_cells",
               "path_hold_delay_ns", "start", "end", "start_clock", "end_clock"]

# Hold slack that a path must keep, the project's aim at the fast corner
HOLD_AIM_NS = 0.030

# Output pins of the kit's cells and SRAM; every other pin is an input
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
MACRO_OUTPUT = re.compile(r"A_(BIST_)?DOUT\[\d+\]$")

# SRAM clock energy of one access, by the state of its enables at the rising edge
READ_WHEN = "A_MEN&!A_WEN&A_REN"
WRITE_WHEN = "A_MEN&A_WEN&!A_REN"

# Names that the clock scripts give, which confirm a level found by the trace
SPINE_NAME = re.compile(r"clkbuf_spine_\d+$")
REGION_NAME = re.compile(r"clkbuf_(west|east|upper\d+|lower\d+|band\d+)$")
TRUNK_NAME = re.compile(r"clkbuf_(entry|root|delay_\w+)$|clkbuf_\w+_drive$")
BALANCE_NAME = re.compile(r"clkbuf_(pad|trim)_")
GROUP_ROOT_NAME = re.compile(r"clk(buf|inv)_sram_\w+$|clkbuf_\w+_registers$")
COPY_NAME = re.compile(r"_copy\d+$")

LEVELS = ["trunk", "spine repeaters", "branch buffers", "balancing delay buffers", "clock gates",
          "clock gate copies", "leaf buffers"]

# Top-level cells outside the clock network, by the name that the flow gives them
TOP_CLASSES = [
    ("hold buffers", r"hold\d+$"),
    ("repair buffers", r"(rebuffer|split|clone|load_slew|max_cap|fanout|wire|max_length|round_drive)\d+(_\d+)?$"),
    ("port buffers", r"(input|output)\d+$"),
    ("reset and scan enable trees", r"(eco_)?(rst|scan)buf_"),
    ("spare cells", r"spare_"),
    ("synthesized logic", r"_\d+_(_\d+)?$"),
]

PORT_GROUPS = [
    ("LLR stream", r"llr_"),
    ("ACK/RI stream", r"uci_"),
    ("decoder port", r"dec_"),
    ("AHB-Lite", r"(h\w+|irq)$"),
    ("resets", r"\w+_rst_n$"),
    ("test", r"(scan_\w+|test_mode)"),
]

# Ranked lines below this are summed into one line of their kind
RANK_FLOOR_MW = 0.02


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def mw(watts):
    return watts * 1e3


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"no {what} {path}: {error.strerror}")


# Sign-off output

def read_figures(path):
    with open_input(path, "sign-off report") as report_file:
        try:
            report = json.load(report_file)
        except json.JSONDecodeError as error:
            raise InputError(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path} has no figures section")
    missing = [name for name in FIGURES + RUN_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_power(path):
    cells = {}
    with open_input(path, "power table") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_FIELDS:
            raise InputError(f"{path}: header is not {' '.join(POWER_FIELDS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_FIELDS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(POWER_FIELDS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power figure")
            cells[plain(fields[0])] = {"cell": fields[1], "internal": internal, "switching": switching,
                                       "leakage": leakage, "total": total}
    if not cells:
        raise InputError(f"{path} lists no instance")
    return cells


def read_clock_groups(path):
    sequential, clock_cells, clocks = set(), set(), {}
    finished = False
    with open_input(path, "clock group list") as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if not words:
                continue
            if finished:
                raise InputError(f"{path}:{number}: a line after SCRIPT FINISHED")
            if words[0] == "GROUP" and len(words) == 3 and words[1] in ("sequential", "clock"):
                (sequential if words[1] == "sequential" else clock_cells).add(plain(words[2]))
            elif words[0] == "CLOCK" and len(words) == 4:
                try:
                    clocks[plain(words[1])] = (float(words[2]), int(words[3]))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed clock line")
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not finished:
        raise InputError(f"{path} ends before SCRIPT FINISHED")
    if not clocks or not clock_cells:
        raise InputError(f"{path} names no clock or no clock cell")
    return sequential, clock_cells, clocks


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open_input(path, "activity file") as annotation:
        for number, line in enumerate(annotation, 1):
            if line.startswith("foreach {objects setter}"):
                break
            if not line.strip():
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed toggle rate or duty")
        else:
            raise InputError(f"{path} ends before its annotation loop")
    if not activity:
        raise InputError(f"{path} holds no pin activity")
    return activity


def read_sram_energy(path):
    energy = {}
    inside = False
    when = None
    with open_input(path, "SRAM liberty") as liberty:
        for line in liberty:
            text = line.strip()
            if re.match(r"pin\s*\(\s*A_CLK\s*\)", text):
                inside = True
            elif inside and re.match(r"pin\s*\(", text):
                break
            elif inside and text.startswith("when"):
                when = re.sub(r"\s", "", text.split(":", 1)[1]).strip('";')
            elif inside and when and text.startswith("values"):
                match = re.search(r"\(\s*\"?([-\d.eE+]+)", text)
                if match and when not in energy:
                    energy[when] = float(match.group(1)) * 1e-12
    for name, when in (("read", READ_WHEN), ("write", WRITE_WHEN)):
        if when not in energy:
            raise InputError(f"{path}: no A_CLK energy for a {name} ({when})")
    return energy[READ_WHEN], energy[WRITE_WHEN]


# Layout

def def_section(path, section):
    """Lines of one DEF section and the count that its header gives."""
    inside = found = False
    count = None
    with open_input(path, "layout DEF") as def_file:
        for line in def_file:
            if not inside:
                if line.startswith(section + " "):
                    inside = found = True
                    count = int(line.split()[1])
                continue
            if line.startswith("END " + section):
                return
            yield count, line
    if not found:
        raise InputError(f"no {section} section in {path}")
    raise InputError(f"{section} section of {path} has no end")


def read_def(path):
    components = {}
    count = 0
    for count, line in def_section(path, "COMPONENTS"):
        words = line.split()
        if words and words[0] == "-":
            if len(words) < 3:
                raise InputError(f"unparsed component in {path}: {line.strip()[:80]}")
            components[plain(words[1])] = words[2]
    if len(components) != count:
        raise InputError(f"{path}: COMPONENTS holds {len(components)} instances, its header {count}")

    nets = {}
    pin_net = {}
    current = None
    count = 0
    for count, line in def_section(path, "NETS"):
        text = line.strip()
        if text.startswith("- "):
            words = text.split()
            current = plain(words[1])
            nets[current] = []
            text = text[2:].lstrip()[len(words[1]):]
        elif current is None:
            continue
        head = text.split(" + ")[0] if " + " in text else text
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            terminal = ("PIN", plain(pin)) if inst == "PIN" else (plain(inst), pin)
            if terminal[0] != "PIN" and terminal[0] not in components:
                raise InputError(f"{path}: net {current} names an unknown instance {terminal[0]}")
            nets[current].append(terminal)
            pin_net[terminal] = current
        if " + " in text or text.startswith("+") or text.endswith(";"):
            current = None
    if len(nets) != count:
        raise InputError(f"{path}: NETS holds {len(nets)} nets, its header {count}")
    return components, nets, pin_net


def is_output(terminal):
    inst, pin = terminal
    return pin in OUTPUT_PINS or bool(MACRO_OUTPUT.match(pin))


def cell_kind(master):
    if "lgcp" in master:
        return "gate"
    if re.search(r"_(buf|dlygate\w*|dlyb\w*)_\d+$", master):
        return "buffer"
    if re.search(r"_inv_\d+$", master):
        return "inverter"
    if master.startswith("RM_"):
        return "macro"
    if re.search(r"_s?dfr\w*_\d+$|_dll\w*_\d+$", master):
        return "register"
    if "antenna" in master:
        return "antenna"
    return "other"


# Clock tree

def trace_clocks(ports, components, nets, pin_net):
    """Clock cells and sinks reached from each clock port through buffers, inverters and gates."""
    cells, sinks = {}, {}
    for port in ports:
        if ("PIN", port) not in pin_net:
            raise InputError(f"the layout has no net on clock port {port}")
        pending = [(pin_net[("PIN", port)], None, False, 0)]
        while pending:
            net, parent, inverted, depth = pending.pop()
            for terminal in nets[net]:
                if terminal[0] == "PIN" or is_output(terminal):
                    continue
                inst, pin = terminal
                master = components[inst]
                kind = cell_kind(master)
                output = {"buffer": ("A", "X"), "inverter": ("A", "Y"), "gate": ("CLK", "GCLK")}.get(kind)
                if output and pin == output[0]:
                    if inst in cells:
                        raise InputError(f"clock cell {inst} is reached twice")
                    below = pin_net.get((inst, output[1]))
                    cells[inst] = {"clock": port, "parent": parent, "kind": kind, "depth": depth + 1,
                                   "inverted": inverted ^ (kind == "inverter"), "net": below,
                                   "children": [], "sinks": []}
                    if parent:
                        cells[parent]["children"].append(inst)
                    if below:
                        pending.append((below, inst, inverted ^ (kind == "inverter"), depth + 1))
                elif (kind == "register" and pin == "CLK") or (kind == "macro" and pin == "A_CLK"):
                    sinks[inst] = {"clock": port, "parent": parent, "inverted": inverted, "kind": kind}
                    if parent:
                        cells[parent]["sinks"].append(inst)
                elif kind == "antenna":
                    continue
                else:
                    raise InputError(f"clock net {net} of {port} reaches {inst} ({master}) at pin {pin},"
                                     f" which is not a clock pin")
    return cells, sinks


def assign_levels(ports, cells, components, nets, pin_net):
    """Level of each clock cell from its place in the traced tree; names only confirm it."""
    roots = {}
    for port in ports:
        top = [name for name, cell in cells.items() if cell["clock"] == port and cell["parent"] is None]
        chain = []
        while len(top) == 1:
            chain.append(top[0])
            cell = cells[top[0]]
            if len(cell["children"]) + len(cell["sinks"]) != 1:
                break
            top = cell["children"]
        roots[port] = chain

    # Copies: clock gates whose enables come from one driver, through
    # buffers that repair may have put on the way
    def enable_source(gate):
        net = pin_net.get((gate, "GATE"))
        while net is not None:
            drivers = [terminal for terminal in nets[net] if terminal[0] == "PIN" or is_output(terminal)]
            if len(drivers) != 1:
                return net
            inst, pin = drivers[0]
            if inst == "PIN" or cell_kind(components[inst]) != "buffer":
                return drivers[0]
            net = pin_net.get((inst, "A"))
        return gate

    by_enable = defaultdict(list)
    for name, cell in cells.items():
        if cell["kind"] == "gate":
            by_enable[enable_source(name)].append(name)
    family = {}
    for gates in by_enable.values():
        originals = [gate for gate in gates if not COPY_NAME.search(gate)] or sorted(gates)[:1]
        for gate in gates:
            family[gate] = originals[0]

    level, group_root = {}, set()
    for port, chain in roots.items():
        if not chain:
            continue
        for name in chain:
            level[name] = "trunk"
        root = chain[-1]
        below_root = [name for name in cells if cells[name]["clock"] == port]
        has_regions = any(REGION_NAME.match(name) for name in below_root)
        pending = [(child, "trunk" if has_regions else "branch") for child in cells[root]["children"]]
        while pending:
            name, state = pending.pop()
            cell = cells[name]
            fanout = len(cell["children"]) + len(cell["sinks"])
            if cell["kind"] == "gate":
                level[name] = "clock gates" if family[name] == name else "clock gate copies"
                group_root.add(name)
                after = "leaf"
            elif state == "trunk":
                # A region's branch buffer may drive a single group, so its
                # name and not its fanout ends the trunk there
                level[name] = "spine repeaters" if SPINE_NAME.match(name) else "trunk"
                if REGION_NAME.match(name):
                    after = "branch"
                elif SPINE_NAME.match(name) or fanout == 1 and not cell["sinks"]:
                    after = "trunk"
                else:
                    after = "branch"
            elif state == "branch":
                if cell["kind"] == "inverter" or GROUP_ROOT_NAME.match(name):
                    level[name] = "branch buffers"
                    group_root.add(name)
                    after = "leaf"
                elif BALANCE_NAME.match(name):
                    level[name] = "balancing delay buffers"
                    after = "branch"
                else:
                    level[name] = "branch buffers"
                    after = "branch"
            else:
                level[name] = "leaf buffers"
                after = "leaf"
            pending.extend((child, after) for child in cell["children"])
    return level, group_root, family, roots


def name_confirms(name, lvl):
    if lvl == "trunk":
        return bool(TRUNK_NAME.match(name) or REGION_NAME.match(name))
    if lvl == "spine repeaters":
        return bool(SPINE_NAME.match(name))
    if lvl == "balancing delay buffers":
        return bool(BALANCE_NAME.match(name))
    if lvl == "clock gate copies":
        return bool(COPY_NAME.search(name))
    if lvl == "clock gates":
        return not COPY_NAME.search(name)
    if lvl == "branch buffers":
        return bool(re.match(r"clk(buf|inv)_", name)) and not BALANCE_NAME.match(name)
    return name.startswith("clkbuf_")


# Least squares on the normal equations, columns scaled to one

def fit(rows, values):
    columns = len(rows[0])
    scale = [max(abs(row[j]) for row in rows) or 1.0 for j in range(columns)]
    matrix = [[0.0] * (columns + 1) for _ in range(columns)]
    for row, value in zip(rows, values):
        scaled = [row[j] / scale[j] for j in range(columns)]
        for i in range(columns):
            for j in range(columns):
                matrix[i][j] += scaled[i] * scaled[j]
            matrix[i][columns] += scaled[i] * value
    for i in range(columns):
        pivot = max(range(i, columns), key=lambda k: abs(matrix[k][i]))
        if abs(matrix[pivot][i]) < 1e-30:
            raise InputError("the register fit has a column without spread")
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        for k in range(columns):
            if k != i:
                ratio = matrix[k][i] / matrix[i][i]
                for j in range(i, columns + 1):
                    matrix[k][j] -= ratio * matrix[i][j]
    return [matrix[i][columns] / matrix[i][i] / scale[i] for i in range(columns)]


def write_csv(path, header, rows):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(rows)


def f3(value):
    return f"{value:.3f}"


def f4(value):
    return f"{value:.4f}"


def port_class(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for label, pattern in PORT_GROUPS:
        if re.match(pattern, base):
            return label
    return base


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of the layout")
    parser.add_argument("layout_def", help="final DEF of the layout")
    parser.add_argument("--accesses", help="SRAM access counts of the workload (CSV of the access monitor)")
    parser.add_argument("--holds", help="hold path of each hold buffer (TSV of scripts/hold_paths.tcl)")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    figures = read_figures(os.path.join(args.signoff, "report.json"))
    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    sequential, clock_cells, clock_list = read_clock_groups(os.path.join(args.signoff, "power", "clocks.log"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    read_energy, write_energy = read_sram_energy(os.path.join(args.signoff, "power", "macro0.lib"))
    components, nets, pin_net = read_def(args.layout_def)
    os.makedirs(args.out, exist_ok=True)
    summary = []
    workload_s = figures["workload_ns"] * 1e-9

    # Inputs agree with each other
    total = sum(cell["total"] for cell in power.values())
    if abs(mw(total) - figures["power_mw"]) > 0.01:
        raise InputError(f"the power table sums to {mw(total):.3f} mW, the report gives {figures['power_mw']:.3f} mW")
    absent = [name for name in power if components.get(name) != power[name]["cell"]]
    if absent:
        raise InputError(f"{len(absent)} instances of the power table are not in the DEF as that cell, first {absent[0]}")
    clock_total = sum(power[name]["total"] for name in clock_cells if name in power)
    if abs(mw(clock_total) - figures["clock_power_mw"]) > 0.01:
        raise InputError(f"the clock cells sum to {mw(clock_total):.3f} mW, the report gives "
                         f"{figures['clock_power_mw']:.3f} mW")
    periods = {}
    for port in clock_list:
        key = f"period_{port}_ns"
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"report.json has no figure {key}")
        periods[port] = figures[key] * 1e-9

    # Power by unit
    write_csv(os.path.join(args.out, "figures.csv"), ["figure", "mW"],
              [[name, f3(figures[name])] for name in FIGURES])
    macros = {name for name, cell in power.items() if cell_kind(cell["cell"]) == "macro"}
    wrappers = {name.split(".")[0] for name in macros}
    units = defaultdict(Counter)
    for name, cell in power.items():
        if name in clock_cells:
            unit = "clock network"
        elif "." in name:
            unit = name.split(".")[0]
        else:
            unit = next((f"top level: {label}" for label, pattern in TOP_CLASSES if re.match(pattern, name)), None)
            if unit is None:
                kind = cell["cell"]
                if "fill" in kind or "tap" in kind or "antenna" in kind or "decap" in kind:
                    unit = "top level: physical cells"
                elif "tie" in kind:
                    unit = "top level: tie cells"
                else:
                    unit = "top level: other"
        entry = units[unit]
        entry["cells"] += 1
        for field in ("internal", "switching", "leakage", "total"):
            entry[field] += cell[field]
        if name in macros:
            entry["macro"] += cell["total"]
        elif name in sequential:
            entry["registers"] += cell["total"]
            entry["register count"] += 1
        else:
            entry["other"] += cell["total"]
    unit_rows = sorted(units.items(), key=lambda item: -item[1]["total"])
    write_csv(os.path.join(args.out, "power_by_unit.csv"),
              ["unit", "cells", "registers", "internal_mw", "switching_mw", "leakage_mw", "macro_mw",
               "register_mw", "other_mw", "total_mw"],
              [[unit, entry["cells"], entry["register count"], f4(mw(entry["internal"])),
                f4(mw(entry["switching"])), f4(mw(entry["leakage"])), f4(mw(entry["macro"])),
                f4(mw(entry["registers"])), f4(mw(entry["other"])), f4(mw(entry["total"]))]
               for unit, entry in unit_rows])
    summary.append("Sign-off figures (mW): " + ", ".join(f"{name[:-3]} {figures[name]:.3f}" for name in FIGURES))
    summary.append("")
    summary.append("Power by unit (mW, total / registers / macro):")
    for unit, entry in unit_rows:
        if entry["total"] >= 1e-5:
            summary.append(f"  {unit:40s} {mw(entry['total']):7.3f} {mw(entry['registers']):7.3f}"
                           f" {mw(entry['macro']):7.3f}")

    # Clock tree by level
    cells, sinks = trace_clocks(sorted(clock_list), components, nets, pin_net)
    traced = set(cells)
    if traced != clock_cells:
        only_trace = sorted(traced - clock_cells)
        only_signoff = sorted(clock_cells - traced)
        raise InputError(f"the trace of the DEF and sign-off's clock cells differ: {len(only_trace)} traced only"
                         f" ({', '.join(only_trace[:3])}), {len(only_signoff)} in sign-off's list only"
                         f" ({', '.join(only_signoff[:3])})")
    level, group_root, family, roots = assign_levels(sorted(clock_list), cells, components, nets, pin_net)
    unplaced = sorted(set(cells) - set(level))
    if unplaced:
        raise InputError(f"{len(unplaced)} clock cells got no level, first {unplaced[0]}")
    level_rows = []
    level_total = Counter()
    for port in sorted(clock_list):
        for lvl in LEVELS:
            members = [name for name in cells if cells[name]["clock"] == port and level[name] == lvl]
            if not members:
                continue
            cell_power = sum(power[name]["internal"] + power[name]["leakage"] for name in members)
            wire_power = sum(power[name]["switching"] for name in members)
            confirmed = sum(name_confirms(name, lvl) for name in members)
            level_rows.append([port, lvl, len(members), confirmed, f4(mw(cell_power)), f4(mw(wire_power)),
                               f4(mw(cell_power + wire_power))])
            level_total[(lvl, "cells")] += len(members)
            level_total[(lvl, "cell")] += cell_power
            level_total[(lvl, "wire")] += wire_power
    write_csv(os.path.join(args.out, "clock_levels.csv"),
              ["clock", "level", "cells", "name_confirms", "cell_mw", "wire_mw", "total_mw"], level_rows)
    write_csv(os.path.join(args.out, "clock_cells.csv"),
              ["cell", "master", "clock", "level", "depth", "fanout", "sinks", "internal_mw", "switching_mw"],
              [[name, components[name], cells[name]["clock"], level[name], cells[name]["depth"],
                len(cells[name]["children"]) + len(cells[name]["sinks"]), len(cells[name]["sinks"]),
                f4(mw(power[name]["internal"])), f4(mw(power[name]["switching"]))] for name in sorted(cells)])
    wire_sum = sum(level_total[(lvl, "wire")] for lvl in LEVELS)
    summary.append("")
    summary.append("Clock tree by level (cells; cell power and the switching power of the nets they drive, mW):")
    for lvl in LEVELS:
        if level_total[(lvl, "cells")]:
            summary.append(f"  {lvl:26s} {level_total[(lvl, 'cells')]:5d}  cells {mw(level_total[(lvl, 'cell')]):6.3f}"
                           f"  nets {mw(level_total[(lvl, 'wire')]):6.3f}")
    summary.append(f"  {'clock wire, all levels':26s}        {'':12s}  nets {mw(wire_sum):6.3f}")
    summary.append(f"  trunk from each port: " + "; ".join(f"{port} {' > '.join(chain)}" for port, chain in roots.items()))

    # Registers
    registers = {}
    for name in sequential:
        if name in macros:
            continue
        if name not in power:
            raise InputError(f"register {name} is not in the power table")
        pins = {}
        for pin in ("CLK", "D", "Q", "SCD"):
            key = f"{name}.{pin}"
            if key not in activity:
                raise InputError(f"the activity file has no toggle rate for {key}")
            pins[pin] = activity[key][0]
        registers[name] = pins

    # Clock edge and data pin cost per cell type, fitted over every register
    # on a clock tree
    by_master = defaultdict(list)
    for name in registers:
        if name in sinks:
            by_master[power[name]["cell"]].append(name)
    fitted = [name for names in by_master.values() for name in names]
    pooled_rows = [[registers[name][pin] for pin in ("CLK", "D", "SCD")] + [1.0] for name in fitted]
    pooled = fit(pooled_rows, [power[name]["internal"] for name in fitted])
    costs = {}
    fit_rows = []
    for master, names in sorted(by_master.items()):
        rows = [[registers[name][pin] for pin in ("CLK", "D", "SCD")] + [1.0] for name in names]
        values = [power[name]["internal"] for name in names]
        source = "own"
        try:
            coefficients = fit(rows, values) if len(names) >= 20 else None
        except InputError:
            coefficients = None
        if coefficients is None:
            coefficients, source = pooled, "all registers"
        predicted = [sum(c * x for c, x in zip(coefficients, row)) for row in rows]
        error = (sum((p - v) ** 2 for p, v in zip(predicted, values)) / len(values)) ** 0.5
        mean = sum(values) / len(values)
        idle = [power[name]["internal"] / registers[name]["CLK"] for name in names
                if registers[name]["D"] == 0 and registers[name]["Q"] == 0
                and registers[name]["CLK"] > 1.9 / min(periods.values())]
        costs[master] = coefficients
        fit_rows.append([master, len(names), source, f"{coefficients[0] * 1e15:.2f}", f"{coefficients[1] * 1e15:.2f}",
                         f"{coefficients[2] * 1e15:.2f}", f"{coefficients[3] * 1e6:.4f}",
                         f"{error / mean:.3f}" if mean else "-", len(idle),
                         f"{sum(idle) / len(idle) * 1e15:.2f}" if idle else "-"])
    write_csv(os.path.join(args.out, "register_fit.csv"),
              ["cell", "registers", "fit_over", "clk_fj_per_toggle", "d_fj_per_toggle", "scd_fj_per_toggle",
               "constant_uw", "rms_error_share", "idle_clocked", "idle_fj_per_clk_toggle"], fit_rows)

    # Each register's unit (SRAM wrappers split by clock edge), the gate
    # above it and the root of the tree that it hangs in
    def root_cell_of(sink):
        cell = sinks[sink]["parent"]
        while cell is not None and cell not in group_root:
            cell = cells[cell]["parent"]
        return cell or sinks[sink]["clock"]

    def gate_of(sink):
        cell = sinks[sink]["parent"]
        while cell is not None:
            if cells[cell]["kind"] == "gate":
                return family[cell]
            cell = cells[cell]["parent"]
        return "no gate"

    def unit_of(name):
        unit = name.split(".")[0] if "." in name else "top level"
        if unit in wrappers and name in sinks:
            return f"{unit} {'launch' if sinks[name]['inverted'] else 'output'}"
        return unit

    clocked_registers = [name for name in registers if name in sinks]
    spares = len(registers) - len(clocked_registers)
    root_cell = {name: root_cell_of(name) for name in clocked_registers}

    # Clock tree below a group root that serves that group alone, with the
    # root's own output net
    owners = {}
    for name in sorted(cells, key=lambda cell: -cells[cell]["depth"]):
        found = {root_cell[sink] for sink in cells[name]["sinks"] if sink in root_cell}
        for child in cells[name]["children"]:
            found |= owners[child]
        owners[name] = found
    tree_power = Counter()
    for name, cell in cells.items():
        if name in group_root:
            tree_power[name] += power[name]["switching"]
            continue
        above = cell["parent"]
        while above is not None and above not in group_root:
            above = cells[above]["parent"]
        if above is not None and len(owners[name]) == 1:
            tree_power[next(iter(owners[name]))] += power[name]["total"]

    root_totals = defaultdict(Counter)
    for name in clocked_registers:
        frequency = 1.0 / periods[sinks[name]["clock"]]
        totals = root_totals[root_cell[name]]
        totals["bits"] += 1
        totals["clock share"] += registers[name]["CLK"] / 2 / frequency
        totals["output share"] += registers[name]["Q"] / frequency

    groups = defaultdict(Counter)
    by_root = defaultdict(Counter)
    for name in clocked_registers:
        pins = registers[name]
        frequency = 1.0 / periods[sinks[name]["clock"]]
        a_clk, b_d, c_scd, _ = costs[power[name]["cell"]]
        # The fitted clock pin cost, but never more than the register's own
        # internal power leaves after its data pins
        clock_part = min(a_clk * pins["CLK"],
                         max(0.0, power[name]["internal"] - b_d * pins["D"] - c_scd * pins["SCD"]))
        held = max(0.0, 1 - pins["Q"] / (pins["CLK"] / 2)) if pins["CLK"] else 0.0
        totals = root_totals[root_cell[name]]
        tree = tree_power[root_cell[name]] / totals["bits"]
        idle = max(0.0, totals["clock share"] - totals["output share"]) / totals["clock share"] \
            if totals["clock share"] else 0.0
        values = Counter({
            "bits": 1,
            "clock share": pins["CLK"] / 2 / frequency,
            "output share": pins["Q"] / frequency,
            "data share": pins["D"] / frequency,
            "power": power[name]["total"],
            "tree": tree,
            "tree waste": tree * idle,
            "data power": pins["D"] * b_d,
            "edge waste": clock_part * held,
            "data waste": max(0.0, pins["D"] - pins["Q"]) * b_d,
        })
        # Synthesis names a register with a load enable $_DFFE_; its own
        # clock gating can take that enable
        if "$_DFFE_" in name:
            values["enable bits"] = 1
            values["enable edge waste"] = values["edge waste"]
        groups[(unit_of(name), gate_of(name))].update(values)
        by_root[root_cell[name]].update(values)

    def group_row(label, root, entry):
        bits = entry["bits"]
        return [label, root, bits, f4(entry["clock share"] / bits), f4(entry["output share"] / bits),
                f4(entry["data share"] / bits), f4(mw(entry["power"])), f4(mw(entry["tree"])),
                f4(mw(entry["edge waste"])), f4(mw(entry["tree waste"])), f4(mw(entry["data power"])),
                f4(mw(entry["data waste"])), entry["enable bits"], f4(mw(entry["enable edge waste"]))]

    group_header = ["unit", "clock_gate", "bits", "clock_share", "output_share", "data_share", "register_mw",
                    "tree_below_root_mw", "edge_waste_mw", "tree_waste_mw", "data_pin_mw", "data_waste_mw",
                    "enable_bits", "enable_edge_waste_mw"]
    detail = sorted(groups.items(), key=lambda item: -(item[1]["edge waste"] + item[1]["tree waste"]))
    write_csv(os.path.join(args.out, "register_groups.csv"), group_header,
              [group_row(unit, root, entry) for (unit, root), entry in detail])
    by_unit = defaultdict(Counter)
    for (unit, gate), entry in groups.items():
        by_unit[unit].update(entry)
    write_csv(os.path.join(args.out, "registers_by_unit.csv"), group_header,
              [group_row(unit, "", entry) for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["power"])])
    write_csv(os.path.join(args.out, "registers_by_root.csv"), ["root_level"] + group_header,
              [[level.get(root, "port")] + group_row("", root, entry)
               for root, entry in sorted(by_root.items(), key=lambda item: -item[1]["power"])])
    clocked = sum(entry["clock share"] for entry in groups.values())
    changed = sum(entry["output share"] for entry in groups.values())
    summary.append("")
    summary.append(f"Registers: {len(clocked_registers)} on the clock trees and {spares} spares; in an average cycle"
                   f" {clocked:.0f} clock pins have an edge and {changed:.0f} outputs change")
    for master, coefficients in sorted(costs.items()):
        summary.append(f"  {master}: {coefficients[0] * 1e15:.2f} fJ per clock pin toggle"
                       f" ({2 * coefficients[0] * 1e15:.1f} fJ a clocked cycle), {coefficients[1] * 1e15:.2f} fJ per"
                       f" D toggle, {coefficients[2] * 1e15:.2f} fJ per scan data toggle (fit)")
    summary.append("Registers by unit (bits, clock share, output share, data share, mW, edge waste mW, data waste mW):")
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["power"]):
        bits = entry["bits"]
        summary.append(f"  {unit:24s} {bits:5d} {entry['clock share'] / bits:6.3f} {entry['output share'] / bits:6.3f}"
                       f" {entry['data share'] / bits:6.3f} {mw(entry['power']):7.3f} {mw(entry['edge waste']):7.3f}"
                       f" {mw(entry['data waste']):7.3f}")

    # SRAM accesses
    ranking = []
    if args.accesses:
        with open_input(args.accesses, "access count") as counts:
            reader = csv.reader(counts)
            header = next(reader, None)
            if header != ACCESS_FIELDS:
                raise InputError(f"{args.accesses}: header is not {','.join(ACCESS_FIELDS)}")
            accesses = {}
            for number, fields in enumerate(reader, 2):
                if len(fields) != len(ACCESS_FIELDS):
                    raise InputError(f"{args.accesses}:{number}: {len(fields)} fields, not {len(ACCESS_FIELDS)}")
                try:
                    accesses[fields[0]] = [int(value) for value in fields[1:6]] + [float(fields[6])]
                except ValueError:
                    raise InputError(f"{args.accesses}:{number}: unparsed count")
        rows = []
        for wrapper in sorted(wrappers):
            if wrapper not in accesses:
                raise InputError(f"{args.accesses} has no count for {wrapper}")
            reads, writes, clears, unused, cycles, time_ns = accesses[wrapper]
            if abs(time_ns - figures["workload_ns"]) > 0.01 * figures["workload_ns"]:
                raise InputError(f"{args.accesses} counts {time_ns:.0f} ns of workload, sign-off's ran"
                                 f" {figures['workload_ns']:.0f} ns")
            macro = f"{wrapper}.u_mem"
            duty_reads = activity.get(f"{macro}.A_REN", (0, 0))[1] * cycles
            duty_writes = activity.get(f"{macro}.A_WEN", (0, 0))[1] * cycles
            counted = (reads * read_energy + writes * write_energy) / workload_s
            rows.append([wrapper, reads, writes, clears, unused, f"{duty_reads:.0f}", f"{duty_writes:.0f}",
                         f4(mw(counted)), f4(mw(power[macro]["total"])), f4(mw(unused * read_energy / workload_s))])
            if unused:
                ranking.append(["SRAM", f"reads of {wrapper} whose word no consumer takes", unused * read_energy / workload_s])
        write_csv(os.path.join(args.out, "sram_accesses.csv"),
                  ["macro", "reads", "writes", "clear_writes", "unused_reads", "reads_from_duty", "writes_from_duty",
                   "counted_access_mw", "signoff_macro_mw", "unused_read_mw"], rows)
        summary.append("")
        summary.append(f"SRAM accesses ({read_energy * 1e12:.1f} pJ a read, {write_energy * 1e12:.1f} pJ a write):")
        for row in rows:
            summary.append(f"  {row[0]:10s} reads {row[1]:6d} writes {row[2]:6d} (clear {row[3]:5d}) unused reads"
                           f" {row[4]:4d}  accesses {row[7]} mW, sign-off {row[8]} mW")
        summary.append(f"  counted accesses {sum(float(row[7]) for row in rows):.3f} mW against sign-off's macro power"
                       f" {figures['macro_power_mw']:.3f} mW")
    else:
        summary.append("")
        summary.append("SRAM accesses: not measured, no --accesses file given")

    # Hold buffers
    if args.holds:
        with open_input(args.holds, "hold path table") as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != HOLD_FIELDS:
                raise InputError(f"{args.holds}: header is not {' '.join(HOLD_FIELDS)}")
            holds = []
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(HOLD_FIELDS):
                    raise InputError(f"{args.holds}:{number}: {len(fields)} fields, not {len(HOLD_FIELDS)}")
                holds.append(dict(zip(HOLD_FIELDS, fields)))
        if not holds:
            raise InputError(f"{args.holds} lists no hold buffer")

        def end_class(pin_name):
            pin_name = plain(pin_name)
            if "/" not in pin_name:
                return f"{port_class(pin_name)} port"
            inst = pin_name.rsplit("/", 1)[0]
            kind = cell_kind(components.get(inst, ""))
            if kind == "macro":
                return "SRAM macro pin"
            if kind == "register":
                return f"{unit_of(inst)} register"
            return f"{kind} cell"

        classes = defaultdict(Counter)
        worst = {}
        hold_rows = []
        for hold in holds:
            name = plain(hold["instance"])
            if name not in components or name not in power:
                raise InputError(f"hold buffer {name} is not in the layout")
            if hold["start"] == "-":
                label = "no hold path"
            else:
                label = f"{end_class(hold['start'])} -> {end_class(hold['end'])}"
                if hold["end"].endswith("/SCD"):
                    label += " (scan data)"
            entry = classes[label]
            entry["count"] += 1
            entry["area"] += float(hold["area_um2"])
            entry["power"] += power[name]["total"]
            if "dly" in components[name]:
                entry["delay cells"] += 1
            without = "-"
            if hold["slack_ns"] != "-":
                try:
                    slack = float(hold["slack_ns"])
                    without_value = slack - float(hold["path_hold_delay_ns"])
                except ValueError:
                    raise InputError(f"{args.holds}: unparsed slack or delay of {name}")
                without = f4(without_value)
                worst[label] = min(worst.get(label, (1e9, 1e9))[0], slack), \
                    min(worst.get(label, (1e9, 1e9))[1], without_value)
                if without_value >= HOLD_AIM_NS:
                    entry["spare"] += 1
                    entry["spare area"] += float(hold["area_um2"])
            hold_rows.append([name, components[name], hold["area_um2"], hold["slack_ns"], hold["cell_delay_ns"],
                              hold["path_hold_cells"], without, plain(hold["start"]), plain(hold["end"]), label,
                              f"{power[name]['total'] * 1e6:.3f}"])
        write_csv(os.path.join(args.out, "hold_cells.csv"),
                  ["instance", "master", "area_um2", "slack_ns", "cell_delay_ns", "path_hold_cells",
                   "slack_without_path_hold_cells_ns", "start", "end", "path_class", "power_uw"], hold_rows)
        class_rows = sorted(classes.items(), key=lambda item: -item[1]["count"])
        write_csv(os.path.join(args.out, "hold_classes.csv"),
                  ["path_class", "count", "delay_cells", "area_um2", "power_uw", "worst_slack_ns",
                   "worst_slack_without_ns", "meeting_aim_without", "area_meeting_aim_without_um2"],
                  [[label, entry["count"], entry["delay cells"], f"{entry['area']:.1f}", f"{entry['power'] * 1e6:.2f}",
                    f4(worst[label][0]) if label in worst else "-", f4(worst[label][1]) if label in worst else "-",
                    entry["spare"], f"{entry['spare area']:.1f}"] for label, entry in class_rows])
        hold_power = sum(entry["power"] for entry in classes.values())
        hold_area = sum(entry["area"] for entry in classes.values())
        spare = sum(entry["spare"] for entry in classes.values())
        spare_area = sum(entry["spare area"] for entry in classes.values())
        summary.append("")
        summary.append(f"Hold buffers: {len(holds)}, {hold_area:.0f} um2, {hold_power * 1e6:.1f} uW; {spare} of them"
                       f" ({spare_area:.0f} um2) on paths that keep +{HOLD_AIM_NS:.3f} ns without the path's hold buffers;"
                       f" by path (count, area, worst slack, worst slack without them):")
        for label, entry in class_rows:
            slack, without = worst.get(label, (float("nan"), float("nan")))
            summary.append(f"  {entry['count']:4d} {entry['area']:8.1f} um2 {slack:+.3f} {without:+.3f} ns  {label}")
        ranking.append(["layout", f"hold buffers ({len(holds)}, {hold_area:.0f} um2)", hold_power])
    else:
        summary.append("")
        summary.append("Hold buffers: not measured, no --holds file given")

    # Waste, largest first
    rest = Counter()
    for (unit, gate), entry in groups.items():
        waste = entry["edge waste"] + entry["tree waste"]
        where = "without a gate" if gate == "no gate" else f"behind {gate}"
        label = f"clock edges of {unit} registers {where} while their outputs hold"
        if mw(waste) >= RANK_FLOOR_MW:
            ranking.append(["registers", label, waste])
        else:
            rest["registers"] += waste
    for unit, entry in by_unit.items():
        if mw(entry["data waste"]) >= RANK_FLOOR_MW:
            ranking.append(["data pins", f"D-pin toggles of {unit} registers that the register does not take",
                            entry["data waste"]])
        else:
            rest["data pins"] += entry["data waste"]
    balancing = [name for name in cells if level[name] == "balancing delay buffers"
                 or level[name] == "trunk" and re.match(r"clkbuf_delay_", name)]
    copies = [name for name in cells if level[name] == "clock gate copies"]
    ranking.append(["layout", f"clock delay buffers that balance groups and regions ({len(balancing)})",
                    sum(power[name]["total"] for name in balancing)])
    # A copy's output net already counts in its group's tree
    ranking.append(["layout", f"clock gate copies ({len(copies)}), the cells alone",
                    sum(power[name]["internal"] + power[name]["leakage"] for name in copies)])
    ranking.append(["registers", "other register groups, each under 0.02 mW", rest["registers"]])
    ranking.append(["data pins", "other units' data pins, each under 0.02 mW", rest["data pins"]])
    ranking.sort(key=lambda line: -line[2])
    write_csv(os.path.join(args.out, "waste_ranking.csv"), ["id", "kind", "line", "mw"],
              [[f"W{index}", kind, label, f4(mw(value))] for index, (kind, label, value) in enumerate(ranking, 1)])
    summary.append("")
    summary.append("Waste, largest first (mW):")
    for index, (kind, label, value) in enumerate(ranking, 1):
        summary.append(f"  W{index:<3d} {mw(value):7.3f}  {label}")
    summary.append(f"  sum {mw(sum(line[2] for line in ranking)):.3f} mW")

    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL power_analysis: {error}", file=sys.stderr)
        sys.exit(1)
