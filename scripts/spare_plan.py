#!/usr/bin/env python3
"""Spare cell plan as Tcl lists, for the layout stage that places the spares."""
import json
import sys

plan = json.load(open(sys.argv[1]))
print(f"prefix {plan['prefix']}")
print(f"radius {plan['cluster_radius_um']}")
for kinds, counts in plan["kinds"].items():
    for master, count in counts.items():
        print(f"kind {kinds} {master} {count}")
for region in plan["regions"]:
    if "at_um" in region:
        x, y = region["at_um"]
        where = f"at {x} {y}"
    else:
        where = f"anchor {{{region['anchor']}}}"
    print(f"region {region['name']} {region['kinds']} {where} {region.get('radius_um', '-')}")
if "register_clusters" in plan:
    clusters = plan["register_clusters"]
    print(f"clusters {clusters['kinds']} {clusters['count']}")
