#!/usr/bin/env python3
"""Endpoint slack of the router (scripts/timer_slack.tcl) against sign-off's own, on the same parasitics."""

import argparse
import statistics
import sys
from pathlib import Path

CHECKS = {
    "setup": ("max", ("setup", "output setup")),
    "hold": ("min", ("hold", "output hold")),
}
BINS = (-0.1, -0.02, -0.005, 0.005, 0.02, 0.1)


def fail(message):
    sys.exit(f"compare_timers: {message}")


def read_flow(path):
    slacks = {check: {} for check in CHECKS}
    ended = False
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if ended:
            fail(f"{path}:{number}: text after the end line")
        if line == "end":
            ended = True
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in CHECKS:
            fail(f"{path}:{number}: not a slack line")
        check, role, slack, end, start = fields
        try:
            slacks[check][end] = (float(slack), role, start)
        except ValueError:
            fail(f"{path}:{number}: slack {slack!r} is not a number")
    if not ended:
        fail(f"{path} has no end line, so it was cut off")
    return slacks


def read_signoff(folder, mode, corner, side, roles):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    slacks = {}
    ended = False
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: a slack line of {len(fields)} fields, not 7")
        _, path_side, role, _, slack, end, start = fields
        if path_side != side or role not in roles:
            continue
        try:
            value = float(slack)
        except ValueError:
            fail(f"{path}:{number}: slack {slack!r} is not a number")
        if end not in slacks or value < slacks[end][0]:
            slacks[end] = (value, role, start)
    if not ended:
        fail(f"{path} has no end line, so it was cut off")
    if not slacks:
        fail(f"{path} holds no {'/'.join(roles)} slack")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[round(share * (len(ordered) - 1))]


def compare(check, flow, signoff, count, limit, listed):
    worst = sorted(signoff, key=lambda end: signoff[end][0])[:count]
    if len(worst) < count:
        fail(f"{check}: sign-off has {len(worst)} endpoints, fewer than {count}")
    missing = [end for end in worst if end not in flow]
    if missing:
        fail(f"{check}: {len(missing)} of sign-off's worst endpoints are not in the router's list, {missing[0]} first")
    gaps = {end: flow[end][0] - signoff[end][0] for end in worst}
    values = list(gaps.values())
    flow_worst = min(flow[end][0] for end in flow if flow[end][1] in CHECKS[check][1])

    print(f"{check}: worst {count} endpoints by sign-off's slack, router minus sign-off (ns)")
    print(f"  worst slack        sign-off {signoff[worst[0]][0]:+.4f}  router {flow_worst:+.4f}"
          f"  router at sign-off's worst end {flow[worst[0]][0]:+.4f}")
    print(f"  gap                mean {statistics.mean(values):+.4f}  least {min(values):+.4f}"
          f"  most {max(values):+.4f}  deviation {statistics.pstdev(values):.4f}")
    print("  gap percentiles    " + "  ".join(f"{int(share * 100)}% {percentile(values, share):+.4f}"
                                            for share in (0.05, 0.25, 0.5, 0.75, 0.95)))
    edges = (float("-inf"),) + BINS + (float("inf"),)
    counts = [sum(1 for value in values if low <= value < high) for low, high in zip(edges, edges[1:])]
    labels = [f"<{BINS[0]:+g}"] + [f"{low:+g}..{high:+g}" for low, high in zip(BINS, BINS[1:])] + [f">={BINS[-1]:+g}"]
    print("  gap distribution   " + "  ".join(f"{label}: {number}" for label, number in zip(labels, counts)))
    for end in sorted(worst, key=lambda end: -abs(gaps[end]))[:listed]:
        print(f"    {signoff[end][0]:+.4f} {flow[end][0]:+.4f} {gaps[end]:+.4f}  {end}  from {signoff[end][2]}")

    over = [end for end in worst if abs(gaps[end]) > limit]
    if over:
        print(f"FAIL {check}: {len(over)} of {count} endpoints differ by more than {limit} ns, "
              f"{over[0]} by {gaps[over[0]]:+.4f}")
        return False
    print(f"pass {check}: all {count} endpoints within {limit} ns")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the router's slack (scripts/timer_slack.tcl)")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off slack run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="slow_1p08V_125C", help="sign-off's corner for setup")
    parser.add_argument("--fast", default="fast_1p32V_m40C", help="sign-off's corner for hold")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--limit", type=float, required=True, help="largest gap allowed at any of the endpoints, ns")
    parser.add_argument("--listed", type=int, default=5, help="endpoints listed with the largest gaps")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    met = True
    for check, corner in (("setup", args.slow), ("hold", args.fast)):
        side, roles = CHECKS[check]
        signoff = read_signoff(args.signoff, args.mode, corner, side, roles)
        met = compare(check, flow[check], signoff, args.count, args.limit, args.listed) and met
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
