#!/usr/bin/env python3
"""Table of each path class's slack at two core_clk periods, from two grade timing reports.

Each report is the output of scripts/grade_timing.tcl for one mode at one
core period. For every class the table gives the worst setup slack at the
slow corner at both periods, its change, the core period at which it reaches
zero (on the line through the two readings; a class whose slack does not
move with the core period has none), its slack at the shorter period against
the setup aim, and the worst hold slack at the fast corner at both periods, and after it the
settling time of the two-flop synchronizers into each clock at both periods.
Every line of both reports must parse and both must hold the same classes;
anything else fails.
"""

import argparse
import sys

CLASS_TITLES = {
    "sram_read": "SRAM read into its capture register",
    "half_into_launch_regs": "half period into the falling-edge launch registers",
    "half_into_launch_gates": "half period into the launch gates",
    "launch_regs_into_srams": "launch registers into the SRAMs",
    "llr_in": "LLR stream inputs",
    "llr_out": "LLR stream output (ready)",
    "uci_in": "ACK/RI stream input (ready)",
    "uci_out": "ACK/RI stream outputs",
    "dec_in": "decoder port inputs",
    "dec_out": "decoder port outputs",
    "ahb_in": "AHB inputs",
    "ahb_out": "AHB outputs and interrupt",
    "scan_in": "scan inputs",
    "scan_out": "scan outputs",
    "core_rst_n": "core reset port",
    "fab_rst_n": "fabric reset port",
    "core_to_fab": "crossings, core_clk to fab_clk",
    "fab_to_core": "crossings, fab_clk to core_clk",
    "core_rest": "rest of core_clk",
    "fab_rest": "rest of fab_clk",
    "all": "worst of the mode",
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("layout "):
        fail(f"{path} has no header line")
    head = lines[0].split()
    try:
        header = dict(zip(head[0::2], head[1::2]))
        core_period = float(header["core_period"])
        mode = header["mode"]
    except (KeyError, ValueError):
        fail(f"{path}: unreadable header {lines[0]!r}")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if words[:1] == ["settle"]:
            if len(words) != 7 or words[1] != "slow" or words[2] not in ("core_clk", "fab_clk"):
                fail(f"{path}:{number}: unparsed line {line!r}")
            try:
                value = float(words[3])
            except ValueError:
                fail(f"{path}:{number}: unparsed settling time {words[3]!r}")
            if ("settle", words[2]) in found:
                fail(f"{path}:{number}: settle {words[2]} given twice")
            found[("settle", words[2])] = (value, words[5:7])
            continue
        if len(words) < 5 or words[0] not in ("setup", "hold") or words[2] not in CLASS_TITLES:
            fail(f"{path}:{number}: unparsed line {line!r}")
        check, _corner, name, slack = words[:4]
        if slack == "none":
            if len(words) != 5:
                fail(f"{path}:{number}: unparsed line {line!r}")
            value = None
        else:
            if len(words) != 7:
                fail(f"{path}:{number}: unparsed line {line!r}")
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path}:{number}: unparsed slack {slack!r}")
        if (check, name) in found:
            fail(f"{path}:{number}: {check} {name} given twice")
        found[(check, name)] = (value, words[5:7])
    return mode, core_period, found


def cell(value):
    return "none" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("long", help="report at the longer core period")
    parser.add_argument("short", help="report at the shorter core period")
    parser.add_argument("--aim", type=float, default=0.6, help="setup aim at the shorter period, ns")
    args = parser.parse_args()

    mode_long, period_long, long = read(args.long)
    mode_short, period_short, short = read(args.short)
    if mode_long != mode_short:
        fail(f"the reports are of modes {mode_long} and {mode_short}")
    if set(long) != set(short):
        fail("the reports hold different classes")
    if set(name for check, name in long if check != "settle") != set(CLASS_TITLES):
        fail("a class is missing from the reports")
    if set(name for check, name in long if check == "settle") != {"core_clk", "fab_clk"}:
        fail("a clock's synchronizers are missing from the reports")

    print(f"Mode {mode_long}: core_clk at {period_long:.3f} ns and at {period_short:.3f} ns; "
          f"setup at the slow corner, hold at the fast corner, ns")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    heads = ["class", f"setup at {period_long:.3f}", f"setup at {period_short:.3f}", "change",
             "zero at period", f"against {args.aim:+.1f} aim", f"hold at {period_long:.3f}",
             f"hold at {period_short:.3f}"]
    print("   * - " + "\n     - ".join(heads))
    for name, title in CLASS_TITLES.items():
        setup_long = long[("setup", name)][0]
        setup_short = short[("setup", name)][0]
        hold_long = long[("hold", name)][0]
        hold_short = short[("hold", name)][0]
        if setup_long is None or setup_short is None:
            change = zero = aim = "none"
        else:
            moved = setup_long - setup_short
            change = f"{-moved:+.3f}" if abs(moved) >= 0.0005 else "0"
            if abs(moved) < 0.0005:
                zero = "not set by core_clk"
            else:
                slope = moved / (period_long - period_short)
                zero = f"{period_long - setup_long / slope:.3f}"
            aim = "meets" if setup_short >= args.aim else f"{setup_short - args.aim:+.3f}"
        row = [title, cell(setup_long), cell(setup_short), change, zero, aim, cell(hold_long), cell(hold_short)]
        print("   * - " + "\n     - ".join(row))
    print()
    print(f"Settling time of the two-flop synchronizers at the slow corner, ns: core_clk "
          f"{long[('settle', 'core_clk')][0]:.3f} at {period_long:.3f} and {short[('settle', 'core_clk')][0]:.3f} "
          f"at {period_short:.3f}; fab_clk {long[('settle', 'fab_clk')][0]:.3f} and "
          f"{short[('settle', 'fab_clk')][0]:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
