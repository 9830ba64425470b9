#!/usr/bin/env python3
"""Activity of one scope over a window, from two SAIF files of one simulation
that stop at the window's start and at its end."""

import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
INSTANCE = re.compile(r"^(\s*)\(INSTANCE (\S+)$")
TIMESCALE = "(TIMESCALE 1ps)"


def fail(message):
    print(f"field_saif: {message}", file=sys.stderr)
    sys.exit(1)


def escape_instance(name):
    """Instance names as the layout database keeps them, brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


class ScopeFilter:
    """Keeps the scope's subtree and the bare instance lines above it, so
    that the file has one top instance, as the power reader expects."""

    def __init__(self, scope):
        self.scope = scope.split("/")
        self.path = []
        self.frames = []

    def keep(self, line):
        stripped = line.strip()
        instance = INSTANCE.match(line)
        if instance:
            self.path.append(instance.group(2))
            depth = min(len(self.path), len(self.scope))
            kept = self.path[:depth] == self.scope[:depth]
            self.frames.append(("instance", kept))
            return kept
        if stripped == "(NET":
            kept = self.path[:len(self.scope)] == self.scope
            self.frames.append(("net", kept))
            return kept
        if stripped == ")" and self.frames:
            kind, kept = self.frames.pop()
            if kind == "instance":
                self.path.pop()
            return kept
        if self.frames:
            return self.frames[-1][1] and self.frames[-1][0] == "net"
        return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="SAIF of the run stopped at the window's start")
    parser.add_argument("--end", required=True, help="SAIF of the run stopped at the window's end")
    parser.add_argument("--log", required=True, help="log of the end run, with the bench's FIELD WINDOW lines")
    parser.add_argument("--scope", required=True, help="instance path to keep, such as rdm_field_tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The window as the bench saw it, in ns, and its core period
    text = open(args.log).read()
    opened = re.search(r"^FIELD WINDOW start ([0-9.]+) ns, (\d+) core cycles of ([0-9.]+) ns$", text, re.M)
    closed = re.search(r"^FIELD WINDOW end ([0-9.]+) ns$", text, re.M)
    if not (opened and closed):
        fail(f"no FIELD WINDOW start and end lines in {args.log}")
    window_start, window_end, period = float(opened.group(1)), float(closed.group(1)), float(opened.group(3))

    scope = ScopeFilter(args.scope)
    scope_found = False
    start_duration = end_duration = None
    nets = 0
    toggles = 0
    with open(args.start) as start, open(args.end) as end, open(args.out, "w") as out:
        for number, (before, after) in enumerate(zip(start, end), start=1):
            before = before.rstrip("\n")
            after = after.rstrip("\n")
            where = f"line {number}"

            # Net activity: the window's share is the difference of the two runs
            net = NET.match(after)
            if net:
                first = NET.match(before)
                if not first or first.group(2) != net.group(2):
                    fail(f"{where}: {args.start} has '{before}' where {args.end} has net {net.group(2)}")
                values = [int(b) - int(a) for a, b in zip(first.groups()[2:], net.groups()[2:])]
                if min(values) < 0:
                    fail(f"{where}: net {net.group(2)} has less activity at the end than at the start")
                if scope.keep(after):
                    t0, t1, tz, tx, tb, tc = values
                    out.write(f"{net.group(1)}({net.group(2)} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
                    nets += 1
                    toggles += tc
                continue

            duration = DURATION.match(after)
            if duration:
                first = DURATION.match(before)
                if not first:
                    fail(f"{where}: no DURATION in {args.start} beside the end's")
                start_duration = int(first.group(1))
                end_duration = int(duration.group(1))
                if end_duration <= start_duration:
                    fail(f"the end run ({end_duration}) is not longer than the start run ({start_duration})")
                out.write(f"(DURATION {end_duration - start_duration})\n")
                continue

            if after.startswith("(TIMESCALE") and after != TIMESCALE:
                fail(f"{where}: {after}, the window is read in ps")
            if before != after:
                fail(f"{where}: the two files differ outside the nets: '{before}' and '{after}'")
            if not scope.keep(after):
                continue
            instance = INSTANCE.match(after)
            if instance:
                scope_found = scope_found or scope.path == scope.scope
                after = f"{instance.group(1)}(INSTANCE {escape_instance(instance.group(2))}"
            out.write(after + "\n")

        if start.readline() or end.readline():
            fail("the two files differ in length")

    if start_duration is None:
        fail("no DURATION found")
    if not scope_found or nets == 0:
        fail(f"no nets under {args.scope}")

    # The files' ends must fall on the bench's window, within one core cycle
    for name, bench, saif in (("start", window_start, start_duration), ("end", window_end, end_duration)):
        if abs(saif / 1000.0 - bench) > period:
            fail(f"the {name} run ends at {saif / 1000.0:.3f} ns, the window's {name} is {bench:.3f} ns")
    print(f"field_saif: window {start_duration / 1000.0:.3f} to {end_duration / 1000.0:.3f} ns "
          f"({(end_duration - start_duration) / 1000.0 / period:.1f} core cycles), {nets} nets under {args.scope}, "
          f"{toggles} toggles")


if __name__ == "__main__":
    main()
