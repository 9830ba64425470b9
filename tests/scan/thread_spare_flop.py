#!/usr/bin/env python3
"""Test input: a copy of a final DEF or netlist in which tied spare flops are
connected as a metal fix connects one, each put on the chain just ahead of a
register and given that register's clock, reset, scan enable and data nets."""

import argparse
import re
import sys

SPARE_FLOP = re.compile(r"spare_\w+_sdf\w+_\d+$")
PINS = ("CLK", "RESET_B", "SCE", "D")


def plain(name):
    return name.replace("\\", "")


def pick(names, pattern, taken):
    for name in names:
        if pattern.search(plain(name)) and name not in taken:
            return name
    raise SystemExit(f"thread_spare_flop: no instance matches {pattern.pattern}")


def spare_names(names, skip):
    return [name for name in sorted(names) if SPARE_FLOP.match(name) and name not in skip]


# Netlist: the instance statements of the spare and its register rewritten
def thread_netlist(text, pairs, tied):
    statement = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) ?\((.*?)\);", re.M | re.S)
    found = {plain(match.group(2).strip()): match for match in statement.finditer(text)}

    def pins(match):
        return dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))

    edits = []
    wires = []
    for spare, register in pairs:
        spare_match, register_match = found[spare], found[register]
        register_pins = pins(register_match)
        spare_pins = pins(spare_match)
        chain_net = f"{spare}_scan"
        for pin in PINS:
            if pin not in tied:
                spare_pins[pin] = register_pins[pin]
        spare_pins["SCD"] = register_pins["SCD"]
        spare_pins["Q"] = chain_net
        register_pins["SCD"] = chain_net
        for match, connections in ((spare_match, spare_pins), (register_match, register_pins)):
            body = ",\n    ".join(f".{pin}({net})" for pin, net in connections.items())
            edits.append((match.start(3), match.end(3), body))
        wires.append(f" wire {chain_net};\n")
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    first_wire = text.index("\n wire ") + 1
    return text[:first_wire] + "".join(wires) + text[first_wire:]


# DEF: the nets of the spare's and the register's pins rewritten, one net added
def thread_def(lines, pairs, tied):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    statements = []
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        statements.append((first, index + 1))
        index += 1

    names = {name for pair in pairs for name in pair}
    escaped = [f" {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} " for name in names]
    where = {}
    for number, (first, last) in enumerate(statements):
        raw = "".join(lines[first:last])
        if not any(name in raw for name in escaped):
            continue
        words = raw.split()
        for at in range(2, len(words) - 3):
            if words[at] == "(" and words[at + 3] == ")" and plain(words[at + 1]) in names:
                where[(plain(words[at + 1]), words[at + 2])] = number

    # Connections to drop and to add, by statement
    drop = {}
    add = {}
    extra = []
    for spare, register in pairs:
        for pin in PINS + ("SCD",):
            if pin in tied:
                continue
            drop.setdefault(where[(spare, pin)], []).append((spare, pin))
            if pin != "SCD":
                add.setdefault(where[(register, pin)], []).append((spare, pin))
        scan = where[(register, "SCD")]
        add.setdefault(scan, []).append((spare, "SCD"))
        drop.setdefault(scan, []).append((register, "SCD"))
        extra.append((spare, register))

    output = lines[:start]
    output.append(re.sub(r"^NETS (\d+)", lambda match: f"NETS {int(match.group(1)) + len(extra)}", lines[start]))
    edited = {number: (first, last) for number, (first, last) in enumerate(statements) if number in drop or number in add}
    by_line = {first: number for number, (first, last) in edited.items()}
    register_names = {}
    index = start + 1
    while index < end:
        if index not in by_line:
            output.append(lines[index])
            index += 1
            continue
        number = by_line[index]
        first, last = edited[number]
        words = " ".join(lines[first:last]).split()
        header = words[:2]
        at = 2
        while at < len(words) and words[at] == "(":
            instance, pin = words[at + 1], words[at + 2]
            register_names[plain(instance)] = instance
            if (plain(instance), pin) not in drop.get(number, []):
                header += words[at:at + 4]
            at += 4
        for instance, pin in add.get(number, []):
            header += ["(", instance, pin, ")"]
        output.append("    " + " ".join(header + words[at:]) + "\n")
        index = last
    for spare, register in extra:
        output.append(f"    - {spare}_scan ( {spare} Q ) ( {register_names[register]} SCD ) + USE SIGNAL ;\n")
    output.extend(lines[end:])
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="final DEF or netlist (.def or .v)")
    parser.add_argument("out")
    parser.add_argument("--before", action="append", required=True, metavar="REGEX",
                        help="a register to put a spare flop ahead of, the first whose name matches; once per spare")
    parser.add_argument("--spare", action="append", default=[],
                        help="the spare flop for each --before in turn; by default the first ones not skipped")
    parser.add_argument("--skip", metavar="FILE", help="a list of spare flops not to take")
    parser.add_argument("--tied", action="append", default=[], choices=PINS,
                        help="leave this pin of the spares on its tie net")
    args = parser.parse_args()

    skip = set()
    if args.skip:
        for line in open(args.skip):
            skip.update(line.split("#", 1)[0].split())
    netlist = args.source.endswith(".v")
    if netlist:
        text = open(args.source).read()
        names = [plain(name.strip()) for name in re.findall(r"^ sg13g2_\w+ (\\\S+ |\S+) ?\(", text, re.M)]
    else:
        lines = open(args.source).readlines()
        start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
        names = []
        for line in lines[start + 1:]:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[2].startswith("sg13g2_"):
                names.append(plain(words[1]))
    spares = args.spare + spare_names(names, skip | set(args.spare))
    scan_registers = [name for name in names if not name.startswith("spare_")]

    pairs = []
    for number, pattern in enumerate(args.before):
        register = pick(scan_registers, re.compile(pattern), {register for _, register in pairs})
        pairs.append((spares[number], register))
        print(f"{spares[number]} {register}")

    if netlist:
        open(args.out, "w").write(thread_netlist(text, pairs, args.tied))
    else:
        open(args.out, "w").writelines(thread_def(lines, pairs, args.tied))
    return 0


if __name__ == "__main__":
    sys.exit(main())
