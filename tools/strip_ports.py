#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top turned into plain wires."""

import re
import sys


def strip(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"module {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():]
    for port in ports:
        declaration = re.compile(r"^\s*output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\s*$", re.M)
        found = declaration.search(body)
        if not found:
            sys.exit(f"no output declaration of {port}")
        has_wire = re.search(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)
        replacement = "" if has_wire else f"  wire {found.group(1) or ''}{port};"
        body = body[:found.start()] + replacement + body[found.end():]
    return text[:header.start()] + f"module {top}({kept});" + body


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py IN.v OUT.v TOP PORT..")
    source, target, top, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))
