#!/usr/bin/env python3
"""Fail unless a copy's design description equals another's but for the copy's paths.

Each --path OLD=NEW maps a path prefix of the reference to the copy's. Every
string of the reference is mapped, and the result must equal the copy's
description key for key. Differences are listed by key.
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
    args = parser.parse_args()

    prefixes = [tuple(item.split("=", 1)) for item in args.path]
    if any(len(pair) != 2 for pair in prefixes):
        sys.exit("FAIL: --path takes OLD=NEW")
    found = differences(read(args.copy), mapped(read(args.reference), prefixes))
    if not found:
        print(f"pass: {args.copy} equals {args.reference} but for the paths "
              + ", ".join(f"{old} -> {new}" for old, new in prefixes))
        return 0
    for line in found:
        print(f"FAIL: {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
