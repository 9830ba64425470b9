#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of rdm, for an ECO on a routed database.

Both netlists come from the same synthesis script, but a small change of the RTL redraws much of
the flat netlist, so nets are matched by what they compute, not by name. Leaves are registers,
clock gates, macros, ports and constants, named alike in both. Each net gets a structural
signature (its cell's function over its inputs' signatures; buffers transparent, drive strengths
ignored) and a random simulation word over the same leaf values. Equal signatures match outright;
equal words are proved equal by an SMT solver before they count. A register, clock gate, macro or
output port whose input computes something else is changed; its new fan-in cone is written as new
cells down to the first nets that the old netlist already computes, which the ECO then takes from
the layout by their old driver's instance and pin.
"""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dfr|dll|dlh|sdf)")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}

# Inputs that may be exchanged without changing the function, as groups; the
# groups of one list may be exchanged as wholes too
SYMMETRIC = {
    "and2": [["A", "B"]], "and3": [["A", "B", "C"]], "and4": [["A", "B", "C", "D"]],
    "nand2": [["A", "B"]], "nand3": [["A", "B", "C"]], "nand4": [["A", "B", "C", "D"]],
    "or2": [["A", "B"]], "or3": [["A", "B", "C"]], "or4": [["A", "B", "C", "D"]],
    "nor2": [["A", "B"]], "nor3": [["A", "B", "C"]], "nor4": [["A", "B", "C", "D"]],
    "xor2": [["A", "B"]], "xnor2": [["A", "B"]],
    "a21oi": [["A1", "A2"]], "a21o": [["A1", "A2"]], "o21ai": [["A1", "A2"]],
    "a22oi": [["A1", "A2"], ["B1", "B2"]],
    "a221oi": [["A1", "A2"], ["B1", "B2"]],
}
PAIRED = {"a22oi", "a221oi"}


class Netlist:
    def __init__(self, path):
        self.cells = {}          # name -> (master, {pin: [nets]})
        self.ports = {}          # bit name -> direction
        self.driver = {}         # net -> (cell, pin) or ("<port>", name)
        self.loads = defaultdict(list)
        self.parse(path)

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = split_statements(body)
        for statement in statements:
            head = statement.split(None, 1)[0] if statement.strip() else ""
            if head in ("input", "output"):
                self.declare(head, statement)
            elif head in ("wire", "inout", ""):
                if head == "inout":
                    raise SystemExit(f"{path}: inout ports are not handled")
            elif head == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement, path)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                if is_output(master, pin):
                    for net in nets:
                        if net in self.driver:
                            raise SystemExit(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                else:
                    for net in nets:
                        self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("<port>", name)
            else:
                self.loads[name].append(("<port>", name))

    def declare(self, direction, statement):
        match = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            name = unescape(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def instance(self, statement, path):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, value in parse_connections(connections, path):
            pins[pin] = value
        self.cells[name] = (master, pins)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_statements(body):
    statements, current = [], []
    for token in re.split(r"(\\\S+\s|;)", body):
        if token == ";":
            statements.append("".join(current).strip())
            current = []
        elif token:
            current.append(token)
    if "".join(current).strip():
        raise SystemExit("netlist ends inside a statement")
    return statements


def parse_connections(text, path):
    position = 0
    while True:
        match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(text, position)
        if not match:
            if text[position:].strip():
                raise SystemExit(f"{path}: unparsed connection: {text[position:position + 80]}")
            return
        pin = match.group(1)
        depth, index = 1, match.end()
        start = index
        while depth:
            if text[index] == "\\":
                index = text.index(" ", index)
            elif text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        value = text[start:index - 1].strip()
        position = index
        if value.startswith("{"):
            nets = [unescape(item) for item in split_concat(value[1:-1])]
            nets.reverse()   # bit 0 first
        elif value == "":
            nets = []
        else:
            nets = [unescape(value)]
        for net in nets:
            if "'" in net:
                raise SystemExit(f"{path}: constant {net} on pin {pin} is not handled")
        yield pin, nets


def split_concat(text):
    items, current, index = [], "", 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = text.index(" ", index)
            current += text[index:end + 1]
            index = end + 1
            continue
        if char == ",":
            items.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        items.append(current.strip())
    return items


OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def is_output(master, pin):
    if master.startswith("RM_IHPSG13"):
        return pin.startswith("A_DOUT")
    return pin in OUTPUT_PINS


def kind(master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if CLOCK_GATE.match(master):
        return "gate"
    if SEQUENTIAL.match(master):
        return "register"
    if master in TIE:
        return "tie"
    if BUFFER.match(master):
        return "buffer"
    return "logic"


def function(master):
    return re.sub(r"^sg13g2_", "", re.sub(r"_\d+$", "", master))


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=16).hexdigest()


class Signatures:
    """Signature of every net, computed on demand and memoized."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            waiting = self.inputs_waiting(current)
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def source(self, net):
        if net not in self.netlist.driver:
            return None
        return self.netlist.driver[net]

    def inputs_waiting(self, net):
        source = self.source(net)
        if source is None or source[0] == "<port>":
            return []
        master, pins = self.netlist.cells[source[0]]
        if kind(master) not in ("logic", "buffer"):
            return []
        return [bit for pin, nets in pins.items() if not is_output(master, pin)
                for bit in nets if bit not in self.memo]

    def inputs_waiting_in(self, net, memo):
        source = self.source(net)
        if source is None or source[0] == "<port>":
            return []
        master, pins = self.netlist.cells[source[0]]
        if kind(master) not in ("logic", "buffer"):
            return []
        return [bit for pin, nets in pins.items() if not is_output(master, pin)
                for bit in nets if bit not in memo]

    def compute(self, net):
        source = self.source(net)
        if source is None:
            raise SystemExit(f"net {net} has no driver")
        if source[0] == "<port>":
            return digest("port", source[1])
        name, out_pin = source
        master, pins = self.netlist.cells[name]
        category = kind(master)
        if category == "tie":
            return digest("const", TIE[master])
        if category in ("register", "gate", "macro"):
            return digest(category, name, out_pin, pins[out_pin].index(net))
        inputs = {pin: self.memo[nets[0]] for pin, nets in pins.items() if not is_output(master, pin)}
        if category == "buffer":
            return inputs["A"]
        base = function(master)
        groups = SYMMETRIC.get(base, [])
        described = []
        used = set()
        grouped = []
        for group in groups:
            grouped.append(tuple(sorted(inputs[pin] for pin in group)))
            used.update(group)
        if base in PAIRED:
            pairs = sorted(grouped[:2])
            grouped = pairs + grouped[2:]
        for pin in sorted(inputs):
            if pin not in used:
                described.append((pin, inputs[pin]))
        return digest("cell", base, out_pin, tuple(grouped), tuple(described))


# ==== cell functions, simulation and proofs ====

WORD = 4096
MASK = (1 << WORD) - 1


def read_functions(paths):
    """Output pin functions of the library's cells, as expression trees."""
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[(cell, pin)] = parse_function(match.group(1))
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() == "+":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while peek() == "*":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        token = take()
        if token == "!":
            return ("not", parse_unary())
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise SystemExit(f"unbalanced function {text}")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        raise SystemExit(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    operator = tree[0]
    if operator == "var":
        return values[tree[1]]
    if operator == "const":
        return MASK if tree[1] else 0
    if operator == "not":
        return ~evaluate(tree[1], values) & MASK
    results = [evaluate(term, values) for term in tree[1]]
    value = results[0]
    for term in results[1:]:
        if operator == "and":
            value &= term
        elif operator == "or":
            value |= term
        else:
            value ^= term
    return value


def smt(tree, names):
    operator = tree[0]
    if operator == "var":
        return names[tree[1]]
    if operator == "const":
        return "true" if tree[1] else "false"
    if operator == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({operator} {' '.join(smt(term, names) for term in tree[1])})"


class Words:
    """Random simulation words of every net; leaves draw the same word in both netlists."""

    def __init__(self, netlist, functions, signatures):
        self.netlist = netlist
        self.functions = functions
        self.signatures = signatures
        self.memo = {}

    def leaf(self, net):
        generator = random.Random(self.signatures.of(net))
        return generator.getrandbits(WORD)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            waiting = self.signatures.inputs_waiting_in(current, self.memo)
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def compute(self, net):
        source = self.netlist.driver[net]
        if source[0] == "<port>":
            return self.leaf(net)
        name, out_pin = source
        master, pins = self.netlist.cells[name]
        category = kind(master)
        if category == "tie":
            return MASK if TIE[master] else 0
        if category in ("register", "gate", "macro"):
            return self.leaf(net)
        values = {pin: self.memo[nets[0]] for pin, nets in pins.items() if not is_output(master, pin)}
        if (master, out_pin) not in self.functions:
            raise SystemExit(f"no function for {master} pin {out_pin} in the libraries")
        return evaluate(self.functions[(master, out_pin)], values)


def informative(word):
    return word not in (0, MASK)


class Prover:
    """Batches of 'these two nets compute the same', decided by z3 on the combinational cones."""

    def __init__(self, functions, solver):
        self.functions = functions
        self.solver = solver

    def cone_definitions(self, side, netlist, signatures, roots, lines, leaves, defined):
        order = []
        stack = list(roots)
        while stack:
            net = stack.pop()
            key = (side, net)
            if key in defined:
                continue
            source = netlist.driver[net]
            if source[0] == "<port>" or kind(netlist.cells[source[0]][0]) in ("register", "gate", "macro", "tie"):
                defined[key] = self.leaf_name(netlist, signatures, net, lines, leaves)
                continue
            master, pins = netlist.cells[source[0]]
            inputs = [bit for pin, nets in pins.items() if not is_output(master, pin) for bit in nets]
            missing = [bit for bit in inputs if (side, bit) not in defined]
            if missing:
                stack.append(net)
                stack.extend(missing)
                continue
            name = f"{side}{len(defined)}"
            names = {pin: defined[(side, nets[0])] for pin, nets in pins.items() if not is_output(master, pin)}
            lines.append(f"(define-fun {name} () Bool {smt(self.functions[(master, source[1])], names)})")
            defined[key] = name
            order.append(net)
        return order

    def leaf_name(self, netlist, signatures, net, lines, leaves):
        source = netlist.driver[net]
        if source[0] != "<port>" and kind(netlist.cells[source[0]][0]) == "tie":
            return "true" if TIE[netlist.cells[source[0]][0]] else "false"
        signature = signatures.of(net)
        if signature not in leaves:
            leaves[signature] = f"leaf{len(leaves)}"
            lines.append(f"(declare-const {leaves[signature]} Bool)")
        return leaves[signature]

    def equal(self, pairs, old, new, old_sig, new_sig):
        """For each (new net, old net): True when proved equal, False when a difference exists."""
        if not pairs:
            return []
        lines, leaves, defined = [], {}, {}
        self.cone_definitions("o", old, old_sig, [pair[1] for pair in pairs], lines, leaves, defined)
        self.cone_definitions("n", new, new_sig, [pair[0] for pair in pairs], lines, leaves, defined)
        for new_net, old_net in pairs:
            lines.append(f"(push) (assert (xor {defined[('n', new_net)]} {defined[('o', old_net)]})) (check-sat) (pop)")
        result = subprocess.run([self.solver, "-in", "-smt2"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True)
        answers = result.stdout.split()
        if result.returncode != 0 or len(answers) != len(pairs) or set(answers) - {"sat", "unsat"}:
            raise SystemExit(f"the solver gave no answer for every pair: {result.stdout[:200]} {result.stderr[:200]}")
        return [answer == "unsat" for answer in answers]


def sink_pins(netlist):
    """Inputs of registers, clock gates and macros, and output ports: (owner, pin, bit) -> net."""
    sinks = {}
    for name, (master, pins) in netlist.cells.items():
        if kind(master) in ("register", "gate", "macro"):
            for pin, nets in pins.items():
                if not is_output(master, pin):
                    for bit, net in enumerate(nets):
                        sinks[(name, pin, bit)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            sinks[("<port>", name, 0)] = name
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--liberty", required=True, nargs="+", help="libraries with the cells' functions")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", help="the same patch as a Tcl dict, for the layout tool")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB 2 on its input")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    old, new = Netlist(args.old), Netlist(args.new)
    old_sig, new_sig = Signatures(old), Signatures(new)
    old_word, new_word = Words(old, functions, old_sig), Words(new, functions, new_sig)
    prover = Prover(functions, args.solver)

    # Old nets by signature and by word; a net that a buffer drives only where no other has it
    known, by_word = {}, {}
    for net, (cell, pin) in sorted(old.driver.items()):
        signature = old_sig.of(net)
        word = old_word.of(net)
        buffered = cell != "<port>" and kind(old.cells[cell][0]) == "buffer"
        if cell == "<port>":
            reference = {"port": pin}
        elif kind(old.cells[cell][0]) == "tie":
            reference = {"const": TIE[old.cells[cell][0]]}
        else:
            reference = {"old": [cell, db_pin(old, cell, pin, net)], "net": net}
        if signature not in known or (not buffered and known[signature].get("buffered")):
            known[signature] = dict(reference, buffered=buffered)
        if informative(word) and (word not in by_word or (not buffered and by_word[word].get("buffered"))):
            by_word[word] = dict(reference, buffered=buffered)

    old_sinks, new_sinks = sink_pins(old), sink_pins(new)
    new_registers = {name for name, (master, _) in new.cells.items()
                     if kind(master) in ("register", "gate", "macro") and name not in old.cells}
    removed_registers = sorted(name for name, (master, _) in old.cells.items()
                               if kind(master) in ("register", "gate", "macro") and name not in new.cells)
    for name in new_registers:
        if kind(new.cells[name][0]) != "register":
            raise SystemExit(f"new {kind(new.cells[name][0])} {name}: only registers may be added")
    for name in removed_registers:
        if kind(old.cells[name][0]) != "register":
            raise SystemExit(f"removed {kind(old.cells[name][0])} {name}: only registers may be removed")

    # Sinks: changed when the words differ, unchanged when the signatures agree, else proved
    changed_keys, queries = [], []
    for key, net in sorted(new_sinks.items()):
        owner = key[0]
        if owner in new_registers:
            continue
        if key not in old_sinks:
            raise SystemExit(f"sink {owner}/{key[1]}[{key[2]}] is new on an old cell")
        old_net = old_sinks[key]
        if new_sig.of(net) == old_sig.of(old_net):
            continue
        if new_word.of(net) != old_word.of(old_net):
            changed_keys.append(key)
        else:
            queries.append((key, net, old_net))
    answers = prover.equal([(net, old_net) for _, net, old_net in queries], old, new, old_sig, new_sig)
    proved_sinks = sum(answers)
    changed_keys += [key for (key, _, _), same in zip(queries, answers) if not same]
    changed_keys.sort()

    # Cones, reusing old nets; a match by word holds only once proved, so refuted
    # matches are dropped and the cones built again
    refuted = set()
    for attempt in range(6):
        new_cells, built, candidates = {}, {}, {}

        def reference_of(net):
            signature = new_sig.of(net)
            if signature in known:
                return known[signature]
            word = new_word.of(net)
            if word in by_word and (net, word) not in refuted:
                candidates[net] = by_word[word]
                return by_word[word]
            return None

        def build(root):
            stack = [root]
            while stack:
                current = stack[-1]
                if current in built:
                    stack.pop()
                    continue
                found = reference_of(current)
                if found is not None:
                    built[current] = {key: value for key, value in found.items() if key in ("old", "port", "const")}
                    stack.pop()
                    continue
                cell, pin = new.driver[current]
                if cell == "<port>":
                    raise SystemExit(f"port {pin} is new")
                master, pins = new.cells[cell]
                category = kind(master)
                if category == "register":
                    built[current] = {"new_register": [cell, db_pin(new, cell, pin, current)]}
                    stack.pop()
                    continue
                if category not in ("logic", "buffer"):
                    raise SystemExit(f"{category} {cell} drives a changed net and has no old match")
                missing = [bit for p, nets in pins.items() if not is_output(master, p) for bit in nets if bit not in built]
                if missing:
                    stack.extend(missing)
                    continue
                cell_name = args.prefix + cell.strip("_")
                net_name = args.prefix + "net_" + re.sub(r"[^A-Za-z0-9]+", "_", current).strip("_")
                connections = {p: built[nets[0]] for p, nets in pins.items() if not is_output(master, p)}
                output_pin = [p for p in pins if is_output(master, p)][0]
                connections[output_pin] = {"new": net_name}
                new_cells[cell_name] = {"master": master, "pins": connections}
                built[current] = {"new": net_name}
                stack.pop()
            return built[root]

        changed = []
        for key in changed_keys:
            owner, pin, bit = key
            changed.append({"owner": owner, "pin": db_pin(new, owner, pin, None, bit), "source": build(new_sinks[key])})
        added = []
        for name in sorted(new_registers):
            master, pins = new.cells[name]
            connections = {pin: build(nets[0]) for pin, nets in pins.items() if not is_output(master, pin)}
            added.append({"name": name, "master": master, "pins": connections})

        # Matches by word that the cones use, proved
        used = sorted(net for net in candidates if built.get(net, {}).get("old") == candidates[net].get("old")
                      or "old" not in candidates[net])
        pairs = [(net, candidates[net]["net"]) for net in used if "net" in candidates[net]]
        results = prover.equal(pairs, old, new, old_sig, new_sig)
        failed = [net for (net, _), same in zip(pairs, results) if not same]
        print(f"cones, attempt {attempt + 1}: {len(new_cells)} new cells, {len(pairs)} matches by word, "
              f"{len(failed)} refuted")
        if not failed:
            break
        refuted.update((net, new_word.of(net)) for net in failed)
    else:
        raise SystemExit("matches by word still refuted after six attempts")

    patch = {
        "old": args.old, "new": args.new,
        "cells": new_cells,
        "changed_sinks": changed,
        "added_registers": added,
        "removed_registers": removed_registers,
        "summary": {
            "new_cells": len(new_cells),
            "changed_sinks": len(changed),
            "changed_owners": len({entry["owner"] for entry in changed}),
            "added_registers": len(added),
            "removed_registers": len(removed_registers),
            "sinks_proved_unchanged": proved_sinks,
            "nets_matched_by_proof": len(pairs),
        },
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write("# Generated by scripts/eco_cones.py from the two synthesized netlists\n")
            handle.write("set patch " + tcl_value(patch) + "\n")
    summary = patch["summary"]
    print(f"cones: {summary['changed_sinks']} changed inputs on {summary['changed_owners']} cells, "
          f"{summary['new_cells']} new logic cells, {summary['added_registers']} registers added, "
          f"{summary['removed_registers']} removed; {proved_sinks} inputs and {len(pairs)} nets proved equal")
    return 0


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def db_pin(netlist, cell, pin, net, bit=None):
    """The pin's name in the layout database: bus pins of macros by bit."""
    master, pins = netlist.cells[cell] if cell != "<port>" else (None, {pin: [pin]})
    if master is None:
        return pin
    nets = pins[pin]
    if bit is None:
        bit = nets.index(net)
    return f"{pin}[{bit}]" if master.startswith("RM_IHPSG13") or len(nets) > 1 else pin


if __name__ == "__main__":
    sys.exit(main())
