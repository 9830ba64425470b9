#!/usr/bin/env python3
"""Worst port arcs of two timing models of the block, by port group, side by side."""

import argparse
import bisect
import re
import sys

GROUPS = [
    ("llr_*", re.compile(r"^llr_")),
    ("uci_*", re.compile(r"^uci_")),
    ("dec_*", re.compile(r"^dec_")),
    ("h*, irq", re.compile(r"^(h\w+|irq)$")),
    ("scan, test_mode", re.compile(r"^(scan_\w+|test_mode)$")),
    ("resets", re.compile(r"^\w+_rst_n$")),
]

MEASURES = ("setup", "hold", "latest out", "earliest out")
ARC_MEASURES = {"setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup",
                "recovery_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
                "removal_rising": "hold", "removal_falling": "hold", "rising_edge": "out", "falling_edge": "out"}
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")

TOKEN = re.compile(r'(?P<space>\s+|/\*.*?\*/|\\[ \t]*\r?\n)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                   r'|(?P<punct>[{}():;,])|(?P<word>[^\s{}():;,"\\]+)', re.S)


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(path, text):
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        if match.lastgroup != "space":
            value = match.group()
            yield match.lastgroup, value[1:-1] if match.lastgroup == "string" else value, line
        line += match.group().count("\n")
        position = match.end()


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    stream = list(tokens(path, text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            open_groups = " in ".join(f"{group.kind}({', '.join(group.args)})" for group in reversed(stack[1:]))
            raise ModelError(f"{path}: the file ends inside {open_groups or 'a statement'}")
        kind, value, line = stream[position]
        if expected and value != expected:
            raise ModelError(f"{path}:{line}: '{expected}' expected, found '{value}'")
        position += 1
        return kind, value, line

    root = Group("file", [], 0)
    stack = [root]
    while position < len(stream) or len(stack) > 1:
        kind, name, line = take()
        if name == "}":
            if len(stack) == 1:
                raise ModelError(f"{path}:{line}: '}}' without a group")
            stack.pop()
            continue
        if kind not in ("word", "string"):
            raise ModelError(f"{path}:{line}: a name expected, found '{name}'")
        _, mark, _ = take()
        if mark == ":":
            values = []
            while True:
                kind, value, _ = take()
                if value == ";":
                    break
                values.append(value)
            stack[-1].attributes.setdefault(name, []).append(" ".join(values))
            continue
        if mark != "(":
            raise ModelError(f"{path}:{line}: ':' or '(' expected after {name}, found '{mark}'")
        args = []
        while True:
            kind, value, _ = take()
            if value == ")":
                break
            if value != ",":
                args.append(value)
        _, mark, _ = take()
        if mark == ";":
            stack[-1].attributes.setdefault(name, []).append(args)
        elif mark == "{":
            group = Group(name, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            raise ModelError(f"{path}:{line}: ';' or '{{' expected after {name}(...), found '{mark}'")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ModelError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(path, where, strings):
    try:
        return [float(value) for text in strings for value in text.split(",") if value.strip()]
    except ValueError:
        raise ModelError(f"{path}:{where}: unparsed number in {strings}")


def interpolate(axis, value):
    """Index and weight of the segment of a sorted axis that holds or extends to value."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Model:
    def __init__(self, path, transition, load):
        self.path = path
        self.point = {"related_pin_transition": transition, "constrained_pin_transition": transition,
                      "input_net_transition": transition, "total_output_net_capacitance": load}
        library = parse(path)
        self.name = library.args[0] if library.args else "?"
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attributes[f"variable_{n}"][0] for n in (1, 2, 3)
                         if f"variable_{n}" in template.attributes]
            indices = [numbers(path, template.line, template.attributes[f"index_{n}"][0])
                       for n in range(1, len(variables) + 1) if f"index_{n}" in template.attributes]
            self.templates[template.args[0]] = (variables, indices)
        cells = library.children("cell")
        if len(cells) != 1:
            raise ModelError(f"{path}: {len(cells)} cells, expected one")
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group, None)
            elif group.kind == "bus":
                if group.children("timing"):
                    raise ModelError(f"{path}:{group.line}: timing on bus {group.args[0]} itself is not read")
                for pin in group.children("pin"):
                    self.add_pin(pin, group)

    def table(self, group):
        where = group.line
        if not group.args:
            raise ModelError(f"{self.path}:{where}: {group.kind} without a template")
        if "values" not in group.attributes:
            raise ModelError(f"{self.path}:{where}: {group.kind} has no values")
        values = numbers(self.path, where, group.attributes["values"][0])
        if group.args[0] == "scalar":
            if len(values) != 1:
                raise ModelError(f"{self.path}:{where}: scalar {group.kind} with {len(values)} values")
            return values[0]
        if group.args[0] not in self.templates:
            raise ModelError(f"{self.path}:{where}: unknown template {group.args[0]}")
        variables, indices = self.templates[group.args[0]]
        indices = [numbers(self.path, where, group.attributes[f"index_{n}"][0])
                   if f"index_{n}" in group.attributes else axis for n, axis in enumerate(indices, 1)]
        if len(indices) != len(variables) or not 1 <= len(variables) <= 2:
            raise ModelError(f"{self.path}:{where}: {group.kind} on {len(variables)} variables"
                             f" with {len(indices)} indices")
        size = 1
        for axis in indices:
            size *= len(axis)
        if len(values) != size:
            raise ModelError(f"{self.path}:{where}: {group.kind} holds {len(values)} values, its indices {size}")
        unknown = [variable for variable in variables if variable not in self.point]
        if unknown:
            raise ModelError(f"{self.path}:{where}: {group.kind} on {', '.join(unknown)}, which is not read")

        # Bilinear between the neighbouring entries, linear past the table's edge
        segments = [interpolate(axis, self.point[variable]) for axis, variable in zip(indices, variables)]
        if len(indices) == 1:
            index, weight = segments[0]
            upper = values[min(index + 1, len(values) - 1)]
            return values[index] + weight * (upper - values[index])
        (row, row_weight), (column, column_weight) = segments
        width = len(indices[1])
        next_row = min(row + 1, len(indices[0]) - 1)
        next_column = min(column + 1, width - 1)

        def along(line):
            first, second = values[line * width + column], values[line * width + next_column]
            return first + column_weight * (second - first)

        return along(row) + row_weight * (along(next_row) - along(row))

    def add_pin(self, group, bus):
        for name in group.args:
            if name in self.pins:
                raise ModelError(f"{self.path}:{group.line}: pin {name} given twice")
            attributes = dict(bus.attributes if bus else {}, **group.attributes)
            clock = attributes.get("clock", ["false"])[0] == "true"
            arcs = {}
            for timing in group.children("timing"):
                where = timing.line
                timing_type = timing.attributes.get("timing_type", ["combinational"])[0]
                related = timing.attributes.get("related_pin", [None])[0]
                if clock and timing_type in ("min_pulse_width", "minimum_period", "min_clock_tree_path",
                                             "max_clock_tree_path"):
                    continue
                if timing_type not in ARC_MEASURES:
                    raise ModelError(f"{self.path}:{where}: {timing_type} arc of {name} is not read")
                if related is None:
                    raise ModelError(f"{self.path}:{where}: {timing_type} arc of {name} has no related pin")
                measure = ARC_MEASURES[timing_type]
                edge = "fall" if "falling" in timing_type else "rise"
                kinds = DELAY_TABLES if measure == "out" else CONSTRAINT_TABLES
                tables = [self.table(table) for table in timing.groups if table.kind in kinds]
                if not tables:
                    raise ModelError(f"{self.path}:{where}: {timing_type} arc of {name} has no {' or '.join(kinds)}")

                # The models keep the early clock-to-output times in the groups with an sdf_cond
                if measure == "out":
                    early = "sdf_cond" in timing.attributes
                    measure = "earliest out" if early else "latest out"
                    value = min(tables) if early else max(tables)
                else:
                    value = max(tables)
                key = (measure, related, edge)
                if key in arcs:
                    value = min(value, arcs[key]) if measure == "earliest out" else max(value, arcs[key])
                arcs[key] = value
            outputs = {key[2] for key in arcs if key[0] in ("latest out", "earliest out")}
            for edge in outputs:
                for related in {key[1] for key in arcs if key[2] == edge and "out" in key[0]}:
                    if {("latest out", related, edge), ("earliest out", related, edge)} - set(arcs):
                        raise ModelError(f"{self.path}:{group.line}: {name} lacks its early or late"
                                         f" clock-to-output arc from {related}")
            self.pins[name] = {"direction": attributes.get("direction", ["?"])[0], "clock": clock, "arcs": arcs}


def port_group(name):
    port = re.sub(r"\[\d+\]$", "", name)
    for label, pattern in GROUPS:
        if pattern.match(port):
            return label
    return None


def bus_ranges(names):
    buses = {}
    for name in names:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in sorted(buses.items()):
        if None in bits:
            parts.append(base)
            continue
        bits.sort()
        runs, start = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                runs.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
                start = bit
        parts += runs
    return ", ".join(parts)


def compare(models, labels, added=()):
    failures = []
    new_arcs = []
    names = [set(model.pins) for model in models]
    for index, label in enumerate(labels):
        only = sorted(names[index] - names[1 - index])
        if only:
            failures.append(f"ports only in {label}: {bus_ranges(only)}")
    common = sorted(names[0] & names[1])
    for name in common:
        if port_group(name) is None and not any(model.pins[name]["clock"] for model in models):
            failures.append(f"port {name} belongs to no group")

    # A pin must keep each kind of arc to each clock, whatever its edge
    for name in common:
        kinds = [{(key[0], key[1]) for key in model.pins[name]["arcs"]} for model in models]
        for index, label in enumerate(labels):
            for measure, related in sorted(kinds[1 - index] - kinds[index]):
                # Arcs that the later revision adds by design are listed, not failed
                if index == 0 and name in added:
                    new_arcs.append(f"{name}: {measure} arc from {related} in {labels[1]} only")
                else:
                    failures.append(f"{name}: no {measure} arc from {related} in {label}")

    rows = []
    for label, _ in GROUPS:
        members = [name for name in common if port_group(name) == label]
        keys = sorted({key for name in members for model in models for key in model.pins[name]["arcs"]},
                      key=lambda key: (MEASURES.index(key[0]), key[1], key[2]))
        if not keys:
            failures.append(f"group {label}: no arc in either model")
            continue
        for key in keys:
            worst = []
            for model in models:
                found = [(model.pins[name]["arcs"][key], name) for name in members if key in model.pins[name]["arcs"]]
                if not found:
                    worst.append((None, "-", 0))
                    continue
                value, pin = min(found) if key[0] == "earliest out" else max(found)
                worst.append((value, pin, len(found)))
            rows.append((label, key, worst))
        silent = [name for name in members if not any(model.pins[name]["arcs"] for model in models)]
        if silent:
            rows.append((label, None, silent))
    return rows, failures, new_arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="timing model of the earlier revision")
    parser.add_argument("after", help="timing model of the later revision")
    parser.add_argument("--labels", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--transition", type=float, default=0.1, help="clock and data pin transition in ns")
    parser.add_argument("--load", type=float, default=0.020, help="output load in pF")
    parser.add_argument("--added", action="append", default=[], metavar="PORT",
                        help="a port whose arcs the later revision may add by design; may be repeated")
    args = parser.parse_args()

    models = []
    for path in (args.before, args.after):
        try:
            models.append(Model(path, args.transition, args.load))
        except ModelError as error:
            print(f"FAIL {error}")
    if len(models) < 2:
        print("PORT ARCS FAIL: a model could not be read")
        return 1
    rows, failures, new_arcs = compare(models, args.labels, set(args.added))

    before, after = args.labels
    print(f"worst port arcs in ns, {before} ({models[0].name}, {args.before}) and "
          f"{after} ({models[1].name}, {args.after})")
    print(f"tables read at {args.transition:.3f} ns on the clock and data pins and {args.load:.3f} pF on outputs;"
          " setup, hold and latest output are the largest of a group, earliest output the smallest")
    header = (f"{'group':<16} {'arc':<13} {'clock':<9} {'edge':<5} {before:>7} {'worst pin':<18}"
              f" {after:>7} {'worst pin':<18} {'change':>7} {'pins':>7}")
    print(header)
    notes = []
    for label, key, worst in rows:
        if key is None:
            notes.append(f"{label}: no arc in either model on {bus_ranges(worst)}")
            continue
        measure, related, edge = key
        cells = []
        for value, pin, _ in worst:
            cells.append((f"{value:7.3f}" if value is not None else f"{'-':>7}", pin))
        # Change between the printed figures, so that the columns add up
        change = f"{'-':>7}"
        if None not in (worst[0][0], worst[1][0]):
            change = f"{round(worst[1][0], 3) - round(worst[0][0], 3):+7.3f}"
        counts = f"{worst[0][2]}/{worst[1][2]}"
        print(f"{label:<16} {measure:<13} {related:<9} {edge:<5} {cells[0][0]} {cells[0][1]:<18}"
              f" {cells[1][0]} {cells[1][1]:<18} {change} {counts:>7}")
    for note in notes:
        print(f"note {note}")
    for arc in new_arcs:
        print(f"note added: {arc}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"PORT ARCS FAIL: {len(failures)} arcs or ports could not be compared")
        return 1
    print(f"PORT ARCS PASS: {sum(1 for row in rows if row[1])} rows, every arc of both models read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
