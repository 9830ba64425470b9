#!/usr/bin/env python3
"""Check that the registers whose next state differs between the power copy and the ID copy are the specification's list."""

import argparse
import re
import sys

TAG = re.compile(r"^(?P<name>.+?)\$_[A-Z0-9_]+$")
BITS = re.compile(r"(\[\d+\])+$")
NAME_CELL = re.compile(r"^``(?P<name>[^`\s]+)``$")


def register_vector(point):
    """Vector name of a compare point such as u_bank_s0.addr_launch[3]$_DFF_N_:data, or None."""
    instance = point.rsplit(":", 1)[0].lstrip("\\")
    tagged = TAG.match(instance)
    if not tagged:
        return None
    return BITS.sub("", tagged.group("name"))


def read_differences(path):
    """Differing register bits by vector, and points that are no register.

    A line is a compare point (u_bank_s0.addr_launch[3]$_DFF_N_:data), or
    "added NAME" or "removed NAME" for a register that only one copy holds,
    which counts as differing too.
    """
    vectors = {}
    others = []
    with open(path) as handle:
        for line in handle:
            point = line.strip()
            if not point:
                continue
            words = point.split()
            if len(words) == 2 and words[0] in ("added", "removed"):
                point = words[1] + ":" + words[0]
            vector = register_vector(point)
            if vector is None:
                others.append(point)
            else:
                vectors.setdefault(vector, []).append(point)
    return vectors, others


def headings(lines):
    """Each section heading as (line index, title, level), levels in order of first use."""
    styles = []
    found = []
    for index in range(len(lines) - 1):
        text = lines[index].rstrip()
        underline = lines[index + 1].rstrip()
        if not text or text[0].isspace() or not underline or len(set(underline)) != 1:
            continue
        if underline[0] not in "=-~^\"'*+#`:." or len(underline) < len(text.strip()) or set(text) == set(underline):
            continue
        overlined = index > 0 and lines[index - 1].rstrip() == underline
        style = (underline[0], overlined)
        if style not in styles:
            styles.append(style)
        found.append((index, text.strip(), styles.index(style)))
    return found


def section_lines(lines, title):
    """First line index and lines of the section with this title, up to the next heading of its level or above."""
    sections = headings(lines)
    for number, (index, text, level) in enumerate(sections):
        if text != title:
            continue
        end = len(lines)
        for later_index, _, later_level in sections[number + 1:]:
            if later_level <= level:
                end = later_index - (1 if later_index > 0 and lines[later_index - 1].strip()
                                     and set(lines[later_index - 1].strip()) == set(lines[later_index + 1].strip())
                                     else 0)
                break
        return index + 2, lines[index + 2:end]
    return None, None


def list_tables(lines):
    """Each list-table as (header row count, rows), a row being its first cell's text."""
    tables = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::" and not lines[index].strip().startswith(".. list-table:: "):
            index += 1
            continue
        index += 1
        header_rows = 0
        rows = []
        body_indent = None
        while index < len(lines):
            line = lines[index]
            if line.strip() == "":
                index += 1
                continue
            indent = len(line) - len(line.lstrip())
            if indent == 0:
                break
            option = re.match(r"\s*:header-rows:\s*(\d+)\s*$", line)
            if option:
                header_rows = int(option.group(1))
            row = re.match(r"(\s*)\* - (.*)$", line)
            if row:
                if body_indent is None:
                    body_indent = len(row.group(1))
                if len(row.group(1)) == body_indent:
                    rows.append((index, row.group(2).strip()))
            index += 1
        tables.append((header_rows, rows))
    return tables


def read_listed(path, title):
    with open(path) as handle:
        lines = handle.read().splitlines()
    offset, section = section_lines(lines, title)
    if section is None:
        sys.exit(f"FAIL: {path} has no section '{title}'")
    listed = {}
    found = False
    for header_rows, rows in list_tables(section):
        if header_rows < 1 or not rows or rows[0][1].lower() != "register":
            continue
        found = True
        for line_number, cell in rows[header_rows:]:
            named = NAME_CELL.match(cell)
            if not named:
                sys.exit(f"FAIL: {path}:{line_number + offset + 1}: first cell is not one register name in double "
                         f"backquotes: {cell}")
            name = named.group("name")
            if name in listed:
                sys.exit(f"FAIL: {path}:{line_number + offset + 1}: {name} is listed twice")
            listed[name] = line_number + offset + 1
    if not found:
        sys.exit(f"FAIL: section '{title}' of {path} has no list-table whose first column is 'register'")
    return listed


def pattern_of(row):
    """A row name as a regular expression: * stands for any run of characters but a dot."""
    return re.compile("^" + "[^.]*".join(re.escape(part) for part in row.split("*")) + "$")


def read_registers(path):
    vectors = set()
    with open(path) as handle:
        for line in handle:
            if line.strip():
                vector = register_vector(line.strip())
                if vector is None:
                    sys.exit(f"FAIL: {path}: not a register name: {line.strip()}")
                vectors.add(vector)
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--differences", required=True,
                        help="compare points that differ, one a line (instance:pin)")
    parser.add_argument("--registers", help="every register of the power copy, one bit a line, for rows with *")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--section", default="Power recovery")
    args = parser.parse_args()

    differing, others = read_differences(args.differences)
    listed = read_listed(args.spec, args.section)

    # Each row covers its own vector, or with * every vector of the copy that fits
    patterned = [row for row in listed if "*" in row]
    if patterned and not args.registers:
        sys.exit(f"FAIL: rows with * need the list of registers (--registers): {', '.join(patterned)}")
    known = read_registers(args.registers) | set(differing) if args.registers else set(differing)
    covered = {}
    failures = 0
    for row, line_number in listed.items():
        if "*" in row:
            matched = {vector for vector in known if pattern_of(row).match(vector)}
        else:
            matched = {row}
        if not matched:
            print(f"FAIL: listed at {args.spec}:{line_number} but fits no register: {row}")
            failures += 1
        for vector in sorted(matched):
            if vector in covered:
                print(f"FAIL: {vector} is listed by both {covered[vector]} and {row}")
                failures += 1
            covered[vector] = row
            if vector in differing:
                print(f"listed and differs: {vector} ({len(differing[vector])} bits)")
            else:
                print(f"FAIL: listed at {args.spec}:{line_number} but does not differ: {vector}")
                failures += 1
    for vector in sorted(set(differing) - set(covered)):
        print(f"FAIL: differs but is not listed: {vector} ({len(differing[vector])} bits, "
              f"such as {differing[vector][0]})")
        failures += 1
    for point in others:
        print(f"FAIL: a point that is no register differs: {point}")
        failures += 1

    if failures:
        print(f"FAIL: {len(differing)} registers differ and {len(covered)} are listed, with {failures} faults")
        return 1
    print(f"pass: the {len(differing)} registers that differ are exactly the {len(covered)} listed "
          f"({len(listed)} rows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
