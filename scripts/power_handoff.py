#!/usr/bin/env python3
"""Power for the top level: sign-off's figure beside the same figure with the SRAM accesses counted."""

import argparse
import csv
import json
import os
import sys

from power_analysis import (ACCESS_FIELDS, InputError, open_input, read_activity, read_figures, read_power,
                            read_sram_energy)

MACRO_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Sign-off's macro figure and the sum of its macro instances may differ by rounding only
MACRO_SUM_TOLERANCE_MW = 0.005

# A count on the RTL and the gate-level enable duty times the cycles differ by
# the half cycle at the ends of the window and the duty's six digits
DUTY_TOLERANCE = 1.0


def read_accesses(path):
    counts = {}
    with open_input(path, "access count") as table:
        reader = csv.reader(table)
        if next(reader, None) != ACCESS_FIELDS:
            raise InputError(f"{path}: header is not {','.join(ACCESS_FIELDS)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(ACCESS_FIELDS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(ACCESS_FIELDS)}")
            try:
                reads, writes, clears, unused, cycles = (int(value) for value in fields[1:6])
                time_ns = float(fields[6])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed count")
            if fields[0] in counts:
                raise InputError(f"{path}:{number}: {fields[0]} counted twice")
            counts[fields[0]] = {"reads": reads, "writes": writes, "cycles": cycles, "time_ns": time_ns}
    if not counts:
        raise InputError(f"{path} holds no count")
    return counts


def revision_rows(label, signoff, accesses_path, copy):
    report = os.path.join(signoff, "report.json")
    figures = read_figures(report)
    with open_input(report, "sign-off report") as report_file:
        report_head = json.load(report_file)
    name = report_head.get("name")
    if not isinstance(name, str):
        raise InputError(f"{report} has no configuration name")
    # A full run must have passed; a power-only run (--only power) of a
    # signed-off layout serves where its power check passed
    verdict = report_head.get("verdict")
    checks = report_head.get("checks")
    power_only = (verdict == "PARTIAL" and isinstance(checks, dict) and set(checks) == {"power"}
                  and checks["power"].get("status") == "pass")
    if verdict != "PASS" and not power_only:
        raise InputError(f"{report}: the verdict is {verdict}, not PASS, nor a power-only run whose power check passed")
    if power_only:
        run = "power-only run"
    else:
        run = "release run" if report_head.get("release") is True else "not a release run"
    power = read_power(os.path.join(signoff, "power", "instances.tsv"))
    read_energy, write_energy = read_sram_energy(os.path.join(signoff, "power", "macro0.lib"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    counts = read_accesses(accesses_path)
    workload_ns = figures["workload_ns"]

    # Every macro of the layout counted, over sign-off's workload
    macros = sorted(instance for instance, cell in power.items() if cell["cell"] == MACRO_CELL)
    if not macros:
        raise InputError(f"{signoff}: the power table lists no {MACRO_CELL}")
    signoff_macro_mw = sum(power[instance]["total"] for instance in macros) * 1e3
    if abs(signoff_macro_mw - figures["macro_power_mw"]) > MACRO_SUM_TOLERANCE_MW:
        raise InputError(f"{signoff}: the macros of the power table sum to {signoff_macro_mw:.3f} mW,"
                         f" the report gives {figures['macro_power_mw']:.3f} mW")
    wrappers = [instance.rsplit(".", 1)[0] for instance in macros]
    missing = [wrapper for wrapper in wrappers if wrapper not in counts]
    if missing:
        raise InputError(f"{accesses_path} has no count for {', '.join(missing)}")
    extra = sorted(set(counts) - set(wrappers))
    if extra:
        raise InputError(f"{accesses_path} counts {', '.join(extra)}, which the layout does not have")

    macro_rows = []
    counted_mw = 0.0
    for wrapper, instance in zip(wrappers, macros):
        count = counts[wrapper]
        if abs(count["time_ns"] - workload_ns) > 0.01 * workload_ns:
            raise InputError(f"{accesses_path} counts {count['time_ns']:.0f} ns of workload for {wrapper},"
                             f" sign-off's ran {workload_ns:.0f} ns")
        for pin, key in (("A_REN", "reads"), ("A_WEN", "writes")):
            duty = activity.get(f"{instance}.{pin}")
            if duty is None:
                raise InputError(f"{signoff}: the activity has no {instance}.{pin}")
            expected = duty[1] * count["cycles"]
            if abs(expected - count[key]) > DUTY_TOLERANCE + 1e-4 * expected:
                raise InputError(f"{accesses_path} counts {count[key]} {key} of {wrapper}, sign-off's {pin} duty"
                                 f" gives {expected:.1f}")
        energy = count["reads"] * read_energy + count["writes"] * write_energy
        macro_mw = energy / (workload_ns * 1e-9) * 1e3
        counted_mw += macro_mw
        macro_rows.append([label, wrapper, count["reads"], count["writes"], f"{macro_mw:.3f}",
                           f"{power[instance]['total'] * 1e3:.3f}"])

    total_mw = figures["power_mw"]
    row = [label, f"{name}, {run}", copy, f"{total_mw:.3f}", f"{figures['macro_power_mw']:.3f}", f"{counted_mw:.3f}",
           f"{total_mw - figures['macro_power_mw'] + counted_mw:.3f}",
           f"{read_energy * 1e12:.1f} / {write_energy * 1e12:.1f}", f"{workload_ns:.0f}"]
    return row, macro_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", nargs=4, action="append", default=[],
                        metavar=("LABEL", "SIGNOFF", "ACCESSES", "COPY"),
                        help="a revision: its label, sign-off output folder, access counts and the RTL copy counted")
    parser.add_argument("--not-run", nargs=2, action="append", default=[], metavar=("LABEL", "REASON"),
                        help="a revision left out, with the reason")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()
    if not args.revision:
        raise InputError("no revision given")

    header = ["revision", "signoff_output", "counted_on", "signoff_total_mw", "signoff_macro_mw",
              "counted_macro_mw", "total_with_counted_macro_mw", "read_write_energy_pj", "workload_ns"]
    rows, macro_rows = [], []
    for label, signoff, accesses, copy in args.revision:
        row, macros = revision_rows(label, signoff, accesses, copy)
        rows.append(row)
        macro_rows += macros
    for label, reason in args.not_run:
        rows.append([label, "not run", reason] + ["-"] * (len(header) - 3))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "power_handoff.csv"), "w", newline="") as out:
        csv.writer(out).writerows([header] + rows)
    with open(os.path.join(args.out, "power_handoff_macros.csv"), "w", newline="") as out:
        csv.writer(out).writerows([["revision", "macro", "reads", "writes", "counted_mw", "signoff_mw"]]
                                  + macro_rows)

    lines = ["Power at the workload, typical corner, in mW. The counted macro power is the project's own",
             "estimate: the SRAM accesses counted on the RTL copy, at the Liberty's read and write energies.", ""]
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    for line in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
    with open(os.path.join(args.out, "power_handoff.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL power_handoff: {error}", file=sys.stderr)
        sys.exit(1)
