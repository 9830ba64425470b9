#!/usr/bin/env python3
"""Setup arcs of input pins in two timing models of the block, side by side.

For each pin named, or each bit of a bus named NAME[*], the largest value of its setup_rising
constraint tables (rise and fall) against the named clock, in each model, and
the change. A bus is reported by its worst bit. A pin without such an arc in
either model fails.
"""

import argparse
import re
import sys


def setup_arcs(path, clock):
    text = open(path).read()
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth, position = 1, match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, flags=re.S):
            block = timing.group(1)
            if f'related_pin : "{clock}"' not in block or "timing_type : setup_rising" not in block:
                continue
            values = [float(value) for table in re.findall(r'values\((.*?)\);', block, flags=re.S)
                      for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
            if values:
                arcs[name] = max(arcs.get(name, float("-inf")), max(values))
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--clock", default="fab_clk")
    parser.add_argument("--pins", nargs="+", required=True, help="pin names, a whole bus as NAME[*]")
    args = parser.parse_args()

    before, after = setup_arcs(args.before, args.clock), setup_arcs(args.after, args.clock)
    print(f"{'input':12s} {'before (ns)':>12s} {'after (ns)':>11s} {'change':>8s}")
    status = 0
    for pattern in args.pins:
        if pattern.endswith("[*]"):
            bus = re.compile(re.escape(pattern[:-3]) + r"\[\d+\]$")
            names = sorted(name for name in set(before) | set(after) if bus.match(name))
        else:
            names = [pattern] if pattern in before or pattern in after else []
        missing = [name for name in names if name not in before or name not in after]
        if not names or missing:
            print(f"FAIL {pattern}: no setup arc against {args.clock} in both models {missing[:3]}")
            status = 1
            continue
        worst_before = max(before[name] for name in names)
        worst_after = max(after[name] for name in names)
        label = pattern.replace("[*]", "")
        print(f"{label:12s} {worst_before:12.3f} {worst_after:11.3f} {worst_after - worst_before:+8.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
