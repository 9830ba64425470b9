#!/usr/bin/env python3
"""Fail unless a copy's design description equals another's but for the copy's paths.

Each --path OLD=NEW maps a path prefix of the reference to the copy's. Every
string of the reference is mapped, and the result must equal the copy's
description key for key. Each --clock PORT=NS also gives the reference's
clock on PORT that period_ns and target_ns, for a copy at another clock
speed; the port must be one of the reference's clocks. Differences are
listed by key.
"""

import argparse
import json
import sys


def read(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")


def mapped(value, prefixes):
    if isinstance(value, str):
        for old, new in prefixes:
            if value.startswith(old):
                return new + value[len(old):]
        return value
    if isinstance(value, list):
        return [mapped(item, prefixes) for item in value]
    if isinstance(value, dict):
        return {key: mapped(item, prefixes) for key, item in value.items()}
    return value


def differences(copy, reference, where=""):
    if isinstance(copy, dict) and isinstance(reference, dict):
        found = []
        for key in sorted(set(copy) | set(reference)):
            name = f"{where}.{key}" if where else key
            if key not in copy:
                found.append(f"{name} is missing from the copy")
            elif key not in reference:
                found.append(f"{name} is only in the copy")
            else:
                found += differences(copy[key], reference[key], name)
        return found
    if copy != reference:
        return [f"{where} differs: {json.dumps(copy)} against {json.dumps(reference)} after mapping"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("copy")
    parser.add_argument("reference")
    parser.add_argument("--path", action="append", default=[], help="OLD=NEW path prefixes, reference to copy")
    parser.add_argument("--clock", action="append", default=[], help="PORT=NS, the copy's period and target of that clock")
    args = parser.parse_args()

    reference = read(args.reference)
    for item in args.clock:
        port, _, value = item.partition("=")
        try:
            period = float(value)
        except ValueError:
            sys.exit(f"FAIL: --clock takes PORT=NS, not {item}")
        clocks = [clock for clock in reference.get("clocks", []) if clock.get("port") == port]
        if len(clocks) != 1:
            sys.exit(f"FAIL: {args.reference} has {len(clocks)} clocks on port {port}, not one")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period

    prefixes = [tuple(item.split("=", 1)) for item in args.path]
    if any(len(pair) != 2 for pair in prefixes):
        sys.exit("FAIL: --path takes OLD=NEW")
    found = differences(read(args.copy), mapped(reference, prefixes))
    if not found:
        changes = [f"paths {old} -> {new}" for old, new in prefixes]
        changes += [f"clock {item} ns" for item in args.clock]
        print(f"pass: {args.copy} equals {args.reference} but for " + (", ".join(changes) or "nothing"))
        return 0
    for line in found:
        print(f"FAIL: {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
