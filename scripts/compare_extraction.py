#!/usr/bin/env python3
"""Compare two timings of one layout (scripts/extraction_timing.tcl) on different parasitics."""

import argparse
import statistics
import sys
from collections import defaultdict


def read_timing(path):
    worst = {}
    sinks = {}
    with open(path) as timing:
        for line in timing:
            words = line.split()
            if words[0] == "worst":
                worst[words[1]] = (float(words[2]), words[3], words[4])
            elif words[0] == "sink":
                sinks[words[2]] = (words[1], float(words[3]))
    if set(worst) != {"setup", "hold"} or not sinks:
        sys.exit(f"compare_extraction: {path} lacks the worst paths or the sinks")
    return worst, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("flow", help="timing on the flow's parasitics")
    parser.add_argument("reference", help="timing on the reference parasitics")
    args = parser.parse_args()

    flow_worst, flow_sinks = read_timing(args.flow)
    reference_worst, reference_sinks = read_timing(args.reference)
    if set(flow_sinks) != set(reference_sinks):
        sys.exit("compare_extraction: the two timings have different clock sinks")

    print(f"{'corner':<6} {'path or branch':<28} {'flow':>8} {'reference':>9} {'difference':>10}")
    for kind in ("setup", "hold"):
        flow, reference = flow_worst[kind][0], reference_worst[kind][0]
        print(f"{args.corner:<6} {'worst ' + kind + ' slack':<28} {flow:8.3f} {reference:9.3f} {flow - reference:+10.3f}")

    # Latest arrival of each branch, and the largest difference at any one sink
    branches = defaultdict(list)
    for pin, (branch, arrival) in reference_sinks.items():
        branches[branch].append(pin)
    for branch in sorted(branches):
        pins = branches[branch]
        flow = max(flow_sinks[pin][1] for pin in pins)
        reference = max(reference_sinks[pin][1] for pin in pins)
        widest = max((flow_sinks[pin][1] - reference_sinks[pin][1] for pin in pins), key=abs)
        print(f"{args.corner:<6} {branch + ' (' + str(len(pins)) + ')':<28} {flow:8.3f} {reference:9.3f} "
              f"{flow - reference:+10.3f}  widest at a sink {widest:+.3f}")
    differences = [flow_sinks[pin][1] - reference_sinks[pin][1] for pin in reference_sinks]
    print(f"{args.corner:<6} {'all sinks, mean':<28} {'':>8} {'':>9} {statistics.mean(differences):+10.3f}")


if __name__ == "__main__":
    main()
