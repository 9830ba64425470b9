#!/usr/bin/env python3
"""Fail unless two design descriptions have equal bench sections."""

import argparse
import json
import sys


def bench_of(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    if not isinstance(design, dict) or not isinstance(design.get("bench"), dict):
        sys.exit(f"FAIL: {path} has no bench section")
    return design["bench"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default="designs/rdm_power.json")
    parser.add_argument("reference", nargs="?", default="designs/rdm_id.json")
    args = parser.parse_args()

    bench = bench_of(args.design)
    reference = bench_of(args.reference)
    if bench == reference:
        print(f"pass: the bench section of {args.design} equals that of {args.reference}")
        return 0

    for key in sorted(set(bench) | set(reference)):
        if key not in bench:
            print(f"FAIL: bench.{key} is missing from {args.design}")
        elif key not in reference:
            print(f"FAIL: bench.{key} is in {args.design} but not in {args.reference}")
        elif bench[key] != reference[key]:
            print(f"FAIL: bench.{key} differs: {json.dumps(bench[key])} against {json.dumps(reference[key])}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
