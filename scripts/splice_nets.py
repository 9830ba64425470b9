#!/usr/bin/env python3
"""Splices the wiring of newly routed nets into a layout's DEF.

The base DEF holds every net, the new ones unrouted. The routed DEF comes from
a session in which every other net was held as special wiring, so only its
entries of the named nets are taken. Every other line of the base is kept as
it is.
"""
import argparse
import fnmatch
import sys


def net_entries(path):
    """NETS section of a DEF: the lines before, the entries by name, the lines after."""
    head, entries, order, tail = [], {}, [], []
    state = "head"
    current = None
    for line in open(path):
        if state == "head":
            head.append(line)
            if line.startswith("NETS "):
                state = "nets"
        elif state == "nets":
            if line.startswith("END NETS"):
                tail.append(line)
                state = "tail"
                continue
            if line.startswith("    - "):
                current = line.split()[1]
                if current in entries:
                    sys.exit(f"splice: net {current} twice in {path}")
                entries[current] = []
                order.append(current)
            if current is None:
                sys.exit(f"splice: line outside a net in {path}: {line.rstrip()}")
            entries[current].append(line)
        else:
            tail.append(line)
    if state != "tail":
        sys.exit(f"splice: no complete NETS section in {path}")
    return head, entries, order, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, nargs="+", help="names or glob patterns of the routed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, base, order, tail = net_entries(args.base)
    _, routed, _, _ = net_entries(args.routed)
    # A name is taken as it is first: DEF names escape brackets, which a glob
    # would read as a class. Every name or pattern must match a net.
    present = set(order)
    chosen = set()
    for pattern in args.nets:
        found = {pattern} if pattern in present else {name for name in order if fnmatch.fnmatchcase(name, pattern)}
        if not found:
            sys.exit(f"splice: no net of the base matches {pattern}")
        chosen |= found
    names = [name for name in order if name in chosen]
    for name in names:
        if name not in routed:
            sys.exit(f"splice: net {name} is not in {args.routed}")
        if not any("ROUTED" in line for line in routed[name]):
            sys.exit(f"splice: net {name} has no wiring in {args.routed}")
        connections = "".join(base[name]).split("+")[0].split()
        if connections != "".join(routed[name]).split("+")[0].split():
            sys.exit(f"splice: net {name} connects other pins in {args.routed}")
        base[name] = routed[name]

    with open(args.out, "w") as out:
        out.writelines(head)
        for name in order:
            out.writelines(base[name])
        out.writelines(tail)
    print(f"splice: wiring of {len(names)} nets taken into {args.out}, {len(order) - len(names)} nets as they were")


if __name__ == "__main__":
    main()
