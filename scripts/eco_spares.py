#!/usr/bin/env python3
"""Metal-only patch on spare cells: the changed logic of a resynthesized netlist, found by function.

The layout's netlist (old) and the patched RTL's synthesis (new) are compared as in
eco_cones.py: registers, ports and macros are the leaves, and every net gets a random
simulation word over the same leaf values. A register input whose word differs is
changed. Each changed input is then made from the old netlist's own nets through one
spare cell, tried in this order:

  swap   the old gate that drives the input is replaced by a spare of a kind with one
         input more, fed by the old gate's inputs and one more existing net, so that
         the path keeps its depth;
  after  a spare of two inputs is put between the old net and the register, fed by the
         old net and one more existing net.

The extra net must make the spare's output equal the new word on every bit. Among the
nets that do, the one whose driver lies nearest the spare is taken. The patch names
spares of the region by master; the layout stage connects them, cuts their ties and
routes the changed nets, and sign-off's equiv and rtl prove the result.
"""

import argparse
import fnmatch
import itertools
import json
import math
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones as cones  # noqa: E402

# Input pins of the kinds a patch may use, in the order of their function
INPUTS = {
    "and2": ["A", "B"], "or2": ["A", "B"], "nand2": ["A", "B"], "nor2": ["A", "B"],
    "nand2b": ["A_N", "B"], "nand3": ["A", "B", "C"], "nand4": ["A", "B", "C", "D"],
    "a21oi": ["A1", "A2", "B1"], "o21ai": ["A1", "A2", "B1"], "a21o": ["A1", "A2", "B1"],
    "a22oi": ["A1", "A2", "B1", "B2"], "a221oi": ["A1", "A2", "B1", "B2", "C1"],
    "xor2": ["A", "B"], "mux2": ["A0", "A1", "S"],
}


class Solver:
    """An SMT solver session on a pipe, for models and proofs one after another."""

    def __init__(self, command):
        self.process = subprocess.Popen([command, "-in", "-smt2"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)

    def send(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()

    def check(self, assumptions=()):
        self.send(f"(check-sat-assuming ({' '.join(assumptions)}))" if assumptions else "(check-sat)")
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            sys.exit(f"eco_spares: the solver answered {answer!r}")
        return answer == "sat"

    def values(self, names):
        self.send(f"(get-value ({' '.join(names)}))")
        text, depth = "", 0
        while True:
            line = self.process.stdout.readline()
            if not line:
                sys.exit("eco_spares: the solver stopped")
            text += line
            depth += line.count("(") - line.count(")")
            if depth <= 0 and text.strip():
                break
        return {name: value == "true" for name, value in re.findall(r"\((leaf\d+) (true|false)\)", text)}


class CareWords(cones.Words):
    """Simulation words whose lowest bits are the leaf values of chosen input vectors."""

    def __init__(self, netlist, functions, signatures, vectors):
        super().__init__(netlist, functions, signatures)
        self.vectors = vectors

    def leaf(self, net):
        signature = self.signatures.of(net)
        word = super().leaf(net) & ~((1 << len(self.vectors)) - 1) & cones.MASK
        for index, vector in enumerate(self.vectors):
            if vector.get(signature, False):
                word |= 1 << index
        return word



def def_places(path):
    """Lower-left corner of every component in a DEF, in microns."""
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)")
    scale = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        match = pattern.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the layout, spares included")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for places")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--region", required=True, help="spare region whose cells the patch uses")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--ignore", nargs="*", default=["scan_out*"],
                        help="output ports that the layout's scan stitching changes")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", required=True, help="the same patch as Tcl lists, for the layout tool")
    args = parser.parse_args()

    functions = cones.read_functions(args.liberty)
    old, new = cones.Netlist(args.old), cones.Netlist(args.new)
    old_sig, new_sig = cones.Signatures(old), cones.Signatures(new)
    old_word, new_word = cones.Words(old, functions, old_sig), cones.Words(new, functions, new_sig)
    prover = cones.Prover(functions, args.solver)
    places = def_places(args.def_path)

    # Spares of the region that are still tied, by master
    free = {}
    for name, (master, pins) in sorted(old.cells.items()):
        if name.startswith(f"{args.prefix}_{args.region}_") and "_tie" not in name:
            free.setdefault(master, []).append(name)
    if not free:
        sys.exit(f"eco_spares: no spare of region {args.region} in {args.old}")
    centre = [sum(places[name][axis] for names in free.values() for name in names)
              / sum(len(names) for names in free.values()) for axis in (0, 1)]

    # Changed register inputs: words differ, or signatures differ and the solver finds a difference
    removed = [name for name, (master, _) in old.cells.items()
               if cones.kind(master) == "register" and name not in new.cells and not name.startswith(args.prefix + "_")]
    if removed:
        sys.exit(f"eco_spares: registers removed ({removed[:3]}); a metal fix keeps every register")
    old_sinks, new_sinks = cones.sink_pins(old), cones.sink_pins(new)
    changed, queries = [], []
    for key, net in sorted(new_sinks.items()):
        owner, pin, bit = key
        if owner == "<port>" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.ignore):
            continue
        if key not in old_sinks:
            sys.exit(f"eco_spares: sink {owner}/{pin} is new; a metal fix adds no register")
        if new_sig.of(net) == old_sig.of(old_sinks[key]):
            continue
        if new_word.of(net) != old_word.of(old_sinks[key]):
            changed.append(key)
        else:
            queries.append(key)
    answers = prover.equal([(new_sinks[key], old_sinks[key]) for key in queries], old, new, old_sig, new_sig)
    changed += [key for key, same in zip(queries, answers) if not same]
    changed.sort()
    print(f"eco_spares: {len(changed)} changed register inputs, {sum(answers)} proved unchanged")

    # One solver session holds both netlists' cones of every changed input
    solver = Solver(args.solver)
    lines, leaves, defined = [], {}, {}
    old_roots = [old_sinks[key] for key in changed]
    prover.cone_definitions("o", old, old_sig, old_roots, lines, leaves, defined)
    prover.cone_definitions("n", new, new_sig, [new_sinks[key] for key in changed], lines, leaves, defined)
    for line in lines:
        solver.send(line)
    leaf_signature = {name: signature for signature, name in leaves.items()}

    def define_old(nets):
        """Definitions of more old nets in the session; returns their names."""
        more = []
        prover.cone_definitions("o", old, old_sig, nets, more, leaves, defined)
        for line in more:
            solver.send(line)
        leaf_signature.update({name: signature for signature, name in leaves.items()})
        return [defined[("o", net)] for net in nets]

    def model(assertion, assumptions=()):
        solver.send("(push)")
        solver.send(f"(assert {assertion})")
        found = solver.check(assumptions)
        vector = None
        if found:
            values = solver.values(sorted(leaf_signature))
            vector = {leaf_signature[name]: value for name, value in values.items()}
        solver.send("(pop)")
        return vector

    # Input vectors on which old and new differ, spread by random assumptions
    generator = random.Random(1)
    vectors = []
    for key in changed:
        difference = f"(xor {defined[('n', new_sinks[key])]} {defined[('o', old_sinks[key])]})"
        for attempt in range(48):
            chosen = [name if generator.random() < 0.5 else f"(not {name})"
                      for name in sorted(leaf_signature) if generator.random() < 0.2]
            vector = model(difference, chosen) or (model(difference) if attempt == 0 else None)
            if vector:
                vectors.append(vector)
    print(f"eco_spares: {len(vectors)} input vectors where the changed inputs differ")

    def driver_place(net):
        cell = old.driver[net][0]
        return places.get(cell, centre) if cell != "<port>" else centre

    def output_pin(master):
        return [out for (cell, out) in functions if cell == master][0]

    def forms_for(old_net):
        driver = old.driver[old_net][0]
        forms = []
        if driver != "<port>" and cones.kind(old.cells[driver][0]) == "logic":
            master, pins = old.cells[driver]
            inputs = [nets[0] for p, nets in pins.items() if not cones.is_output(master, p)]
            for spare_master in free:
                base = cones.function(spare_master)
                if base in INPUTS and len(INPUTS[base]) == len(inputs) + 1:
                    forms.append(("swap", spare_master, inputs, driver))
        for spare_master in free:
            base = cones.function(spare_master)
            if base in INPUTS and len(INPUTS[base]) == 2:
                forms.append(("after", spare_master, [old_net], None))
        return forms

    patch = {"region": args.region, "changes": []}
    used = {}
    for key in changed:
        owner, pin, bit = key
        old_net, new_net = old_sinks[key], new_sinks[key]
        choice = None
        for round_index in range(12):
            care_old = CareWords(old, functions, old_sig, vectors)
            care_new = CareWords(new, functions, new_sig, vectors)
            target = care_new.of(new_net)
            words = {net: care_old.of(net) for net, (cell, _) in old.driver.items()
                     if cell == "<port>" or not (cell.startswith(args.prefix + "_")
                                                 or cones.kind(old.cells[cell][0]) == "tie")}
            refuted = False
            for form, master, given, replaces in forms_for(old_net):
                if used.get(master, 0) >= len(free[master]):
                    continue
                pins = INPUTS[cones.function(master)]
                function = functions[(master, output_pin(master))]
                for order in itertools.permutations(pins):
                    assigned = dict(zip(order, given))
                    extra_pin = order[len(given)]
                    values = {p: words[net] for p, net in assigned.items()}
                    low = cones.evaluate(function, dict(values, **{extra_pin: 0}))
                    high = cones.evaluate(function, dict(values, **{extra_pin: cones.MASK}))
                    if (low ^ target) & (high ^ target):
                        continue
                    must_one, must_zero = low ^ target, high ^ target
                    candidates = sorted((math.hypot(driver_place(net)[0] - centre[0], driver_place(net)[1] - centre[1]), net)
                                        for net, word in words.items()
                                        if word & must_zero == 0 and must_one & ~word & cones.MASK == 0)
                    for distance, extra in candidates[:8]:
                        names = define_old(list(given) + [extra])
                        composed = cones.smt(function, dict(zip(list(assigned) + [extra_pin], names)))
                        counter = model(f"(xor {composed} {defined[('n', new_net)]})")
                        if counter is None:
                            choice = (form, master, assigned, extra_pin, extra, distance, replaces)
                            break
                        vectors.append(counter)
                        refuted = True
                        break
                    if choice or refuted:
                        break
                if choice or refuted:
                    break
            if choice or not refuted:
                break
        if not choice:
            sys.exit(f"eco_spares: no one-spare patch for {owner}/{pin}")
        form, master, assigned, extra_pin, extra, distance, replaces = choice
        spare = free[master][used.get(master, 0)]
        used[master] = used.get(master, 0) + 1
        inputs = dict(assigned)
        inputs[extra_pin] = extra
        patch["changes"].append({
            "sink": [owner, pin], "old_net": old_net, "form": form, "spare": spare, "master": master,
            "inputs": inputs, "output": output_pin(master), "replaces": replaces,
            "extra_driver_um": round(distance, 1),
        })
        print(f"eco_spares: {owner}/{pin}: {form} on {spare} ({master}), extra net {extra} driven "
              f"{distance:.0f} um from the spares, proved" + (f"; replaces {replaces}" if replaces else ""))

    patch["spares_used"] = sum(used.values())
    json.dump(patch, open(args.out, "w"), indent=1)
    with open(args.tcl, "w") as out:
        print("# Generated by scripts/eco_spares.py: one line per changed register input", file=out)
        for change in patch["changes"]:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in change["inputs"].items())
            print(f"{{{change['spare']}}} {change['output']} {{{change['sink'][0]}}} {change['sink'][1]} "
                  f"{{{change['old_net']}}} {{{pins}}}", file=out)


if __name__ == "__main__":
    main()
