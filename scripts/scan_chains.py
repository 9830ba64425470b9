#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from scan_out back to scan_in."""
import argparse
import re
import sys

import used_spare_flops

# Cells that pass scan data on unchanged or inverted
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
REGISTER = re.compile(r"sg13g2_(sdf|df|dlh|dll)\w*$")
# Spare flops stay off the chains, every input on a tie cell, until a metal fix uses them.
# One that a fix lists as used is a chain register, with its clock, reset and scan enable driven.
SPARE = "spare_"
SPARE_TIED_PINS = ("D", "SCD", "SCE", "CLK", "RESET_B")
USED_DRIVEN_PINS = ("CLK", "RESET_B", "SCE")
TIE = re.compile(r"sg13g2_tie(hi|lo)$|1'b[01]$")


def output_pins(liberty_files):
    """Output pin names of every cell, read from Liberty."""
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def input_ports(netlist):
    """Names of the top module's inputs."""
    with open(netlist) as source:
        text = source.read()
    ports = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in declaration.split(","))
    return ports


def instances(netlist):
    """Yield (cell, instance, {pin: net}) for every instance of the top module."""
    with open(netlist) as source:
        text = source.read()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "assign", "endmodule")):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            continue
        cell, name, ports = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", ports):
            pins[pin] = net.strip()
        yield cell, name.strip(), pins


def trace(chain, driver):
    """Walk chain back from scan_out; returns (flops, inversions, error)."""
    net = f"scan_out[{chain}]"
    source = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while net != source:
        if net in seen:
            return flops, inversions, f"net {net} closes a loop"
        seen.add(net)
        if net not in driver:
            return flops, inversions, f"net {net} after {len(flops)} flops has no driver"
        cell, name, pins = driver[net]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            net = pins.get("SCD", "")
            if not net:
                return flops, inversions, f"{name.lstrip(chr(92))} has no scan input"
        elif PASS_CELLS.match(cell):
            inversions += cell.startswith("sg13g2_inv")
            net = pins.get("A", "")
        else:
            return flops, inversions, f"net {net} after {len(flops)} flops is driven by {cell} {name.lstrip(chr(92))}"
    flops.reverse()
    return flops, inversions, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain lengths")
    parser.add_argument("--used-spare-flops", metavar="FILE",
                        help="spare flops that a metal fix has connected, one instance name a line")
    args = parser.parse_args()

    try:
        used = used_spare_flops.read(args.used_spare_flops) if args.used_spare_flops else []
    except used_spare_flops.ListError as error:
        print(f"BROKEN: {error}")
        return 1
    outputs = output_pins(args.liberty)
    driver = {}
    registers = set()
    spares = {}
    for cell, name, pins in instances(args.netlist):
        if REGISTER.match(cell) and name.lstrip(chr(92)).startswith(SPARE):
            spares[name] = pins
        elif REGISTER.match(cell):
            registers.add(name)
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()) and net:
                driver[net] = (cell, name, pins)

    broken = 0
    plusargs = []
    chained = set()
    chain_of = {}
    for chain in range(args.chains):
        flops, inversions, error = trace(chain, driver)
        if error:
            broken += 1
            print(f"chain {chain}: BROKEN, {error}")
            plusargs.append(f"+chain{chain}=0")
            continue
        if inversions % 2:
            broken += 1
            print(f"chain {chain}: BROKEN, the path inverts the data")
        print(f"chain {chain}: {len(flops)} flops, first {flops[0].lstrip(chr(92))}, last {flops[-1].lstrip(chr(92))}")
        plusargs.append(f"+chain{chain}={len(flops)}")
        chained.update(flops)
        chain_of.update((flop, chain) for flop in flops)

    # Used spare flops count as registers
    def tied(net):
        return bool(TIE.match(net) or TIE.match(driver.get(net, ("",))[0]))

    ports = input_ports(args.netlist)
    for name in used:
        if name not in spares:
            broken += 1
            print(f"BROKEN: used spare flop {name} is no spare flop of the netlist")
            continue
        pins = spares.pop(name)
        registers.add(name)
        if name not in chain_of:
            broken += 1
            print(f"BROKEN: used spare flop {name} is on no chain")
        for pin in USED_DRIVEN_PINS:
            net = pins.get(pin, "")
            if not net or tied(net) or (net not in driver and net.split("[")[0] not in ports):
                broken += 1
                print(f"BROKEN: used spare flop {name} has {pin} on {'a tie cell' if net and tied(net) else 'no driven net'}")
    if used:
        print(f"{sum(name in chain_of for name in used)} of {len(used)} used spare flops on the chains: "
              + ", ".join(f"{name} on chain {chain_of[name]}" if name in chain_of else name for name in used))

    missing = sorted(registers - chained)
    print(f"{len(chained & registers)} of {len(registers)} registers on the chains")
    if missing:
        broken += 1
        print(f"BROKEN: {len(missing)} registers on no chain, first {missing[0].lstrip(chr(92))}")

    # Spare flops: off the chains, inputs tied
    if spares:
        held = 0
        for name, pins in sorted(spares.items()):
            label = name.lstrip(chr(92))
            loose = [pin for pin in SPARE_TIED_PINS if not tied(pins.get(pin, ""))]
            if name in chain_of:
                print(f"BROKEN: spare flop {label} is on chain {chain_of[name]}")
            if loose:
                print(f"BROKEN: spare flop {label} has {', '.join(loose)} on no tie cell")
            held += name not in chain_of and not loose
        print(f"{held} of {len(spares)} {'unused ' if used else ''}spare flops ({SPARE}*) off the chains "
              f"with {', '.join(SPARE_TIED_PINS)} tied")
        if held < len(spares):
            broken += 1

    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
