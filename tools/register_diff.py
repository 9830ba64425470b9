#!/usr/bin/env python3
"""List the registers whose next state differs between two synthesized netlists.

Registers pair by name (scripts/pair_registers.py). eqcheck compares them
register by register; it lists only part of the differences of one run, so the
registers that it finds differing are cut out of both netlists and the job
runs again, until it proves the rest equal. A point that differs and is no
register (a port or a macro pin) fails the run. The list holds one line a
differing register bit (NAME$_REG_:data), then "added NAME" and "removed NAME"
for registers that only one netlist holds.
"""

import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from pair_registers import cut, untag  # noqa: E402


def differing_points(report):
    points = set()
    for entry in report.get("comparison", {}).get("differences", []):
        points.add(entry.get("golden") or entry.get("candidate"))
    for entry in report.get("diagnosis", {}).get("failing", []):
        points.add(entry.get("golden") or entry.get("candidate"))
    points.discard(None)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("--run", required=True, help="job folder holding job.yaml and in/ with the libraries")
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers-out", help="where to list every register of the candidate")
    parser.add_argument("--rounds", type=int, default=40)
    args = parser.parse_args()

    with open(args.golden) as handle:
        golden, golden_registers = untag(handle.read())
    with open(args.candidate) as handle:
        candidate, candidate_registers = untag(handle.read())
    added = sorted(set(candidate_registers) - set(golden_registers))
    removed = sorted(set(golden_registers) - set(candidate_registers))
    print(f"{len(golden_registers)} and {len(candidate_registers)} registers, "
          f"{len(added)} only in the candidate and {len(removed)} only in the golden")

    cut_names = set(added) | set(removed)
    differing = set()
    for round_number in range(1, args.rounds + 1):
        with open(os.path.join(args.run, "in", "golden.v"), "w") as handle:
            handle.write(cut(golden, golden_registers, cut_names))
        with open(os.path.join(args.run, "in", "net.v"), "w") as handle:
            handle.write(cut(candidate, candidate_registers, cut_names))
        for stale in ("report.json", "eqcheck.log"):
            if os.path.exists(os.path.join(args.run, stale)):
                os.remove(os.path.join(args.run, stale))
        output = os.path.join(args.run, f"eqcheck_{round_number}.out")
        with open(output, "w") as handle:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=args.run,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        with open(output) as handle:
            verdicts = [line.strip() for line in handle if "Verdict" in line]
        print(f"round {round_number}, {len(cut_names)} registers cut: {verdicts[-1] if verdicts else 'no verdict'}")
        if status == 0:
            break
        if status != 1:
            sys.exit(f"FAIL: round {round_number} gave no answer (exit {status}), see {output}")
        with open(os.path.join(args.run, "report.json")) as handle:
            points = differing_points(json.load(handle))
        registers = {point.rsplit(":", 1)[0][:-len("$_REG_")] for point in points
                     if point.rsplit(":", 1)[0].endswith("$_REG_")}
        others = sorted(point for point in points if not point.rsplit(":", 1)[0].endswith("$_REG_"))
        if others:
            for point in others:
                print(f"FAIL: a point that is no register differs: {point}")
            sys.exit(f"FAIL: round {round_number} found {len(others)} differing points that are no registers")
        fresh = registers - cut_names
        if not fresh:
            sys.exit(f"FAIL: round {round_number} differs but names no register that is not cut yet")
        differing |= fresh
        cut_names |= fresh
    else:
        sys.exit(f"FAIL: still differing after {args.rounds} rounds")

    with open(args.out, "w") as handle:
        for name in sorted(differing):
            handle.write(f"{name}$_REG_:data\n")
        for name in added:
            handle.write(f"added {name}$_REG_\n")
        for name in removed:
            handle.write(f"removed {name}$_REG_\n")
    if args.registers_out:
        with open(args.registers_out, "w") as handle:
            for name in sorted(candidate_registers):
                handle.write(f"{name}$_REG_\n")
    print(f"{len(differing)} register bits differ, the rest proved equal; list in {args.out}")


if __name__ == "__main__":
    main()
