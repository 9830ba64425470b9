#!/usr/bin/env python3
"""Copy two synthesized netlists so that their registers pair by name, one to one.

Synthesis names a register after its RTL name and a tag of its kind
(u_bank_s0.addr_launch[3]$_DFF_N_). A register that gains an enable or moves to
a gated clock changes its tag, so every tag becomes $_REG_. A register that is
cut leaves both netlists: its output becomes an input of the top (the register
name with $_CUT_), read through a buffer where the register was, and the
netlist without it gets that input unread. Registers that only one netlist
holds are always cut.
"""

import argparse
import re
import sys

FLOP = re.compile(r"^(\s*)(sg13g2_s?df\w+)\s+(\\?[A-Za-z_]\S*?)\$_[A-Z0-9_]+_(\s+)\((.*?)\);\n", re.M | re.S)
UNTAGGED = re.compile(r"^\s*sg13g2_s?df\w+\s+(\S+)\$_REG_\s+\((.*?)\);\n", re.M | re.S)
HEADER = re.compile(r"^module\s+(\w+)\s*\((.*?)\);", re.M | re.S)


def plain(name):
    return name.lstrip("\\")


def untag(text):
    """The netlist with $_REG_ on every register name, and each register's output net by its plain name."""
    registers = {}

    def rename(match):
        indent, cell, name, space, pins = match.groups()
        if plain(name) in registers:
            sys.exit(f"two registers take the name {plain(name)}$_REG_")
        output = re.search(r"\.Q\(([^()]*)\)", pins)
        if not output or re.search(r"\.Q_N\(", pins):
            sys.exit(f"register {plain(name)} has no plain Q output")
        registers[plain(name)] = output.group(1).strip()
        return f"{indent}{cell} {name}$_REG_{space}({pins});\n"

    text = FLOP.sub(rename, text)
    if not registers:
        sys.exit("the netlist holds no tagged register")
    return text, registers


def cut(text, registers, names):
    """The untagged netlist with these registers taken out and their outputs driven from inputs of the top."""
    header = HEADER.search(text)
    if not header:
        sys.exit("no module header in the netlist")
    names = sorted(names)
    ports = {name: f"\\{name}$_CUT_ " for name in names}

    def drop(match):
        return "" if plain(match.group(1)) in ports else match.group(0)

    body = UNTAGGED.sub(drop, text[header.end():])
    declarations = "".join(f"\n  input {ports[name]};" for name in names)
    buffers = "".join(f"  sg13g2_buf_1 \\{name}$_CUT_BUF_  (\n    .A({ports[name]}),\n    .X({registers[name]} )\n  );\n"
                      for name in names if name in registers)
    end = body.rindex("endmodule")
    body = declarations + body[:end] + buffers + body[end:]
    port_list = header.group(2).rstrip() + "".join(f",\n    {ports[name]}" for name in names)
    return text[:header.start(2)] + port_list + text[header.end(2):header.end()] + body


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("golden_out")
    parser.add_argument("candidate_out")
    parser.add_argument("--cut", default=None, help="file of further registers to cut, one a line")
    args = parser.parse_args()

    with open(args.golden) as handle:
        golden, golden_registers = untag(handle.read())
    with open(args.candidate) as handle:
        candidate, candidate_registers = untag(handle.read())
    names = set(golden_registers) ^ set(candidate_registers)
    if args.cut:
        with open(args.cut) as handle:
            names |= {line.strip() for line in handle if line.strip()}
    with open(args.golden_out, "w") as handle:
        handle.write(cut(golden, golden_registers, names))
    with open(args.candidate_out, "w") as handle:
        handle.write(cut(candidate, candidate_registers, names))
    print(f"{len(golden_registers)} and {len(candidate_registers)} registers, {len(names)} cut")


if __name__ == "__main__":
    main()
