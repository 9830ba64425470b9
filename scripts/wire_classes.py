#!/usr/bin/env python3
"""Routed wire length of a DEF by net class: clock trees, reset and scan enable trees, signals."""

import argparse
import csv
import sys
from collections import Counter, defaultdict, deque
from decimal import Decimal, InvalidOperation

CLOCK_PORTS = ["core_clk", "fab_clk"]
SCAN_ENABLE_PORT = "scan_en"
# A reset tree starts at the test mux behind each synchronizer's last register
RESET_REGISTER = ".released$_DFF_PN0_"
# Instance prefixes of the planned reset and scan enable trees (flow/lib/buffer_tree.tcl)
TREE_PREFIXES = {"reset trees": "rstbuf_", "scan enable tree": "scanbuf_"}
# Pins at which a clock ends: register and latch clocks, and every macro pin
SINK_PINS = {"CLK", "GATE", "GATE_N"}
GATE_OUTPUT = "GCLK"
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def read_lef(paths):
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
                    master = {"class": "", "outputs": set(), "inputs": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] in ("INPUT", "OUTPUT"):
                    master["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return masters


def statements(lines, section):
    text = []
    for line in lines:
        if line.startswith("END " + section):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    raise DefError(f"section {section} has no end")


def route_lengths(words, start, dbu):
    """Length per layer of the routing statements from words[start]."""
    lengths = defaultdict(float)
    index = start
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] not in ROUTE_STARTS:
            break
        if word in ROUTE_STARTS or word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word in ("TAPER", "+"):
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "RECT":
            index += 7
            continue
        if word == "VIRTUAL":
            last = None
            index += 1
            continue
        if word == "(":
            if ")" not in words[index:index + 5]:
                raise DefError(f"unclosed route point {' '.join(words[index:index + 5])}")
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3) or layer is None:
                raise DefError(f"unreadable route point {' '.join(words[index:end + 1])}")
            try:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                raise DefError(f"unreadable route point {' '.join(words[index:end + 1])}")
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
            index = end + 1
            continue
        # A via name: the path goes on from the same point
        index += 1
    return lengths


def read_def(path):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    dbu = None
    components = {}
    nets = {}
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for words in statements(handle, "COMPONENTS"):
                    if words[0] == "-":
                        components[words[1]] = words[2]
            elif line.startswith("NETS "):
                if dbu is None:
                    raise DefError("no UNITS line before NETS")
                for words in statements(handle, "NETS"):
                    if words[0] != "-":
                        continue
                    name = words[1]
                    pins = []
                    index = 2
                    while index < len(words) and words[index] == "(":
                        pins.append((words[index + 1], words[index + 2]))
                        index += 4
                    lengths = defaultdict(float)
                    while index < len(words):
                        if words[index] in ROUTE_STARTS and words[index - 1] == "+":
                            for layer, length in route_lengths(words, index, dbu).items():
                                lengths[layer] += length
                        index += 1
                    nets[name] = (pins, lengths)
    if dbu is None or not components or not nets:
        raise DefError(f"{path} has no units, components or nets")
    return components, nets


def classify(components, nets, masters):
    pin_net = {}
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = name

    def master_of(inst):
        cell = components.get(inst)
        if cell is None:
            raise DefError(f"instance {inst} is not in COMPONENTS")
        if cell not in masters:
            raise DefError(f"cell {cell} of {inst} is in no LEF")
        return cell, masters[cell]

    classes = {}
    through = Counter()
    sinks = Counter()
    for port in CLOCK_PORTS:
        start = pin_net.get(("PIN", port))
        if start is None:
            raise DefError(f"no net on clock port {port}")
        queue = deque([start])
        while queue:
            net = queue.popleft()
            if net in classes:
                continue
            classes[net] = f"clock trees, {port}"
            for inst, pin in nets[net][0]:
                if inst == "PIN":
                    continue
                cell, master = master_of(inst)
                if pin in master["outputs"]:
                    continue
                if GATE_OUTPUT in master["outputs"]:
                    if pin != "CLK":
                        raise DefError(f"clock {port} reaches {inst}/{pin}, the enable of a clock gate")
                    outputs = [GATE_OUTPUT]
                elif master["class"] == "BLOCK" or SINK_PINS & master["inputs"]:
                    sinks["macro pins" if master["class"] == "BLOCK" else
                          "register clocks" if pin in SINK_PINS else "register data"] += 1
                    continue
                else:
                    outputs = sorted(master["outputs"])
                through[cell] += 1
                for output in outputs:
                    below = pin_net.get((inst, output))
                    if below is not None:
                        queue.append(below)

    # Reset and scan enable trees: from their roots through buffers and inverters
    def is_buffer(master):
        return master["inputs"] == {"A"} and master["outputs"] in ({"X"}, {"Y"})

    def driven_by(inst, pin):
        return pin_net.get((inst, pin))

    # Repair may have buffered the synchronizer's output ahead of its mux
    reset_roots = []
    queue = deque(net for net, (pins, _) in nets.items()
                  if any(inst.endswith(RESET_REGISTER) and pin == "Q" for inst, pin in pins))
    while queue:
        net = queue.popleft()
        for inst, pin in nets[net][0]:
            if inst == "PIN" or pin in master_of(inst)[1]["outputs"]:
                continue
            cell, master = master_of(inst)
            if "mux" in cell and pin in ("A0", "A1"):
                reset_roots.append(driven_by(inst, "X"))
            elif pin == "A" and is_buffer(master):
                queue.append(driven_by(inst, next(iter(master["outputs"]))))
    if not reset_roots:
        raise DefError(f"no reset synchronizer (*{RESET_REGISTER}) drives a test mux")
    scan_root = pin_net.get(("PIN", SCAN_ENABLE_PORT))
    if scan_root is None:
        raise DefError(f"no net on port {SCAN_ENABLE_PORT}")

    for kind, roots in (("reset trees", reset_roots), ("scan enable tree", [scan_root])):
        queue = deque(roots)
        while queue:
            net = queue.popleft()
            if net is None or net in classes:
                continue
            classes[net] = kind
            for inst, pin in nets[net][0]:
                if inst != "PIN" and pin == "A" and is_buffer(master_of(inst)[1]):
                    queue.append(driven_by(inst, next(iter(master_of(inst)[1]["outputs"]))))

    # The planned trees' nets (their buffers' inputs and outputs) must all lie
    # on the traced trees
    planned = {}
    for net, (pins, _) in nets.items():
        for kind, prefix in TREE_PREFIXES.items():
            if any(inst.startswith(prefix) for inst, _ in pins):
                if classes.get(net) != kind:
                    raise DefError(f"net {net} of the planned {kind} is not on the traced {kind}")
                planned[net] = kind
    return classes, through, sinks, planned


def recorded_total(path, name):
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if row["name"] == name and row["figure"] == "wire_length_um":
                    value = Decimal(row["value"])
                    return value, Decimal(5).scaleb(value.as_tuple().exponent - 1)
    except (OSError, KeyError, InvalidOperation) as error:
        raise DefError(f"cannot read {path}: {error}")
    raise DefError(f"{path} has no wire_length_um for {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--record", help="CSV of recorded sign-off figures (name,figure,value)")
    parser.add_argument("--name", help="configuration name of the layout in the record")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components, nets = read_def(args.def_path)
        classes, through, sinks, planned = classify(components, nets, masters)
        reference = recorded_total(args.record, args.name) if args.record else None
    except DefError as error:
        print(f"FAIL wire_classes: {error}")
        return 1

    order = [f"clock trees, {port}" for port in CLOCK_PORTS] + list(TREE_PREFIXES) + ["signal nets"]
    count = Counter()
    length = defaultdict(Counter)
    for net, (_, lengths) in nets.items():
        kind = classes.get(net, "signal nets")
        count[kind] += 1
        length[kind].update(lengths)
        length["total"].update(lengths)
    count["total"] = len(nets)
    layers = sorted(length["total"])
    total = sum(length["total"].values())

    # Lengths in um
    print(f"{args.def_path}: {len(nets)} nets, {len(components)} instances, routed wire in um")
    print(f"{'class':<26} {'nets':>6} " + " ".join(f"{layer:>10}" for layer in layers) + f" {'all':>10} {'share':>7}")
    for kind in order + ["total"]:
        wire = sum(length[kind].values())
        print(f"{kind:<26} {count[kind]:>6} " + " ".join(f"{length[kind][layer]:>10.0f}" for layer in layers)
              + f" {wire:>10.1f} {100 * wire / total:>6.2f}%")
    print("clock trees pass through: " + ", ".join(f"{cell} {number}" for cell, number in sorted(through.items())))
    print("clock trees end at: " + ", ".join(f"{kind} {number}" for kind, number in sorted(sinks.items())))
    for kind, prefix in TREE_PREFIXES.items():
        members = [net for net, planned_kind in planned.items() if planned_kind == kind]
        wire = sum(sum(nets[net][1].values()) for net in members)
        print(f"{kind}: {len(members)} nets of {count[kind]} are the planned tree's ({prefix}*), {wire:.1f} um")

    if reference is not None:
        value, tolerance = reference
        difference = abs(Decimal(f"{total:.3f}") - value)
        verdict = "pass" if difference <= tolerance else "FAIL"
        print(f"{verdict} total against the recorded wire_length_um of {args.name}: "
              f"{total:.1f} um against {value} um (difference {difference:.1f}, allowed {tolerance})")
        if verdict == "FAIL":
            return 1
    return 0


sys.exit(main())
