#!/bin/sh
# The equivalence proof of revision D's placed netlist must pass a copy of
# that netlist as written and fail each copy that breaks one of placement's
# netlist edits: an SRAM pin moved onto a tie of the wrong value, a reset
# buffer cut off its tree and held inactive, and a register moved onto the
# other reset tree.
set -u
netlist=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# break_copy CASE writes the broken copy to stdout, the change to stderr and
# the instances whose points must differ to CASE.points
break_copy() {
  python3 - "$netlist" "$1" "$work/$1.points" <<'PYTHON'
import re, sys
netlist, case, points = sys.argv[1:]
statements = open(netlist).read().split(";")
outputs = {"X", "Y", "Q", "L_HI", "L_LO"}
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")

cells = {}
drivers = {}
for index, statement in enumerate(statements):
    found = instance.match(statement)
    if not found:
        continue
    pins = dict(pin.findall(found.group(3)))
    cells[index] = (found.group(1), found.group(2), pins)
    for name, net in pins.items():
        if name in outputs:
            drivers[net] = index


def tie_value(net):
    index = drivers.get(net)
    if index is None:
        return None
    cell = cells[index][0]
    return {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}.get(cell)


def plain(name):
    return name.lstrip("\\").strip()


def reconnect(index, name, net):
    statement = statements[index]
    old = re.compile(r"\." + name + r"\(\s*[^(){},]*?\s*\)")
    if len(old.findall(statement)) != 1:
        sys.exit(f"pin {name} of {cells[index][1]} is not a single connection")
    statements[index] = old.sub("." + name + "(" + net + ")", statement)
    sys.stderr.write(f"{plain(cells[index][1])}:{name} from {cells[index][2][name]} to {net}\n")


def root(net):
    while net in drivers and re.match(r"sg13g2_buf_\d+$", cells[drivers[net]][0]):
        net = cells[drivers[net]][2]["A"]
    return net


changed = []
if case == "intact":
    sys.stderr.write("unchanged\n")
elif case == "wrong_tie":
    # The first SRAM's BIST enable, tied low, onto the tie-high net of its A_DLY pin
    for index, (cell, name, pins) in cells.items():
        if cell.startswith("RM_IHPSG13") and tie_value(pins.get("A_BIST_EN")) == 0 \
                and tie_value(pins.get("A_DLY")) == 1:
            reconnect(index, "A_BIST_EN", pins["A_DLY"])
            changed = [name]
            break
    else:
        sys.exit("no SRAM with A_BIST_EN tied low and A_DLY tied high")
elif case in ("cut_reset_buffer", "crossed_reset"):
    # Reset pins of the registers grouped by the net at the root of their buffer tree
    trees = {}
    for index, (cell, name, pins) in cells.items():
        if "RESET_B" in pins and pins["RESET_B"] in drivers:
            trees.setdefault(root(pins["RESET_B"]), []).append(index)
    largest = sorted(trees.values(), key=len, reverse=True)
    if len(largest) < 2:
        sys.exit("fewer than two reset trees")
    first = largest[0][len(largest[0]) // 2]
    net = cells[first][2]["RESET_B"]
    buffer = drivers[net]
    if not re.match(r"sg13g2_buf_\d+$", cells[buffer][0]):
        sys.exit(f"reset net {net} is not driven by a buffer")
    if case == "cut_reset_buffer":
        reconnect(buffer, "A", "1'b1")
        changed = [name for cell, name, pins in cells.values() if pins.get("RESET_B") == net]
    else:
        other = cells[largest[1][len(largest[1]) // 2]][2]["RESET_B"]
        reconnect(first, "RESET_B", other)
        changed = [cells[first][1]]
else:
    sys.exit(f"unknown case {case}")
with open(points, "w") as handle:
    handle.writelines(plain(name) + "\n" for name in changed)
sys.stdout.write(";".join(statements))
PYTHON
}

# Every point that the proof reports as differing belongs to an instance that
# the case changed, and there is at least one
points_named() {
  python3 - "$work/$1.points" "$work/$1.log" <<'PYTHON'
import sys
points, log = sys.argv[1:]
names = [line.strip() for line in open(points) if line.strip()]
reported = [line[len("differs at "):].strip() for line in open(log) if line.startswith("differs at ")]
strays = [point for point in reported if not any(point.startswith(name) and point[len(name)] in ".:"
                                                 for name in names if len(point) > len(name))]
for point in strays:
    print(f"not a changed instance: {point}")
sys.exit(0 if reported and not strays else 1)
PYTHON
}

# run_case CASE EXPECTED, where EXPECTED is equal or differs
run_case() {
  if ! break_copy "$1" > "$work/$1.v" 2> "$work/$1.change"; then
    cat "$work/$1.change"
    echo "FAIL: could not write the $1 copy of $netlist"
    failed=1
    return
  fi
  make --no-print-directory equiv-revd-layout REVD_EQUIV_LAYOUT="$work/$1.v" REVD_EQUIV_DIR="$work/$1" \
    > "$work/$1.log" 2>&1
  status=$?
  echo "$1: $(cat "$work/$1.change")"
  grep -E '^(equivalence|differs at)' "$work/$1.log"
  if [ "$2" = equal ]; then
    if [ $status -ne 0 ] || ! grep -q '^equivalence: equal' "$work/$1.log"; then
      tail -n 5 "$work/$1.log"
      echo "FAIL: the proof did not pass the $1 copy"
      failed=1
    fi
  elif [ $status -eq 0 ]; then
    echo "FAIL: the proof passed the $1 copy"
    failed=1
  elif ! grep -q '^equivalence: differs' "$work/$1.log"; then
    tail -n 5 "$work/$1.log"
    echo "FAIL: the proof of the $1 copy failed without finding a difference"
    failed=1
  elif ! points_named "$1"; then
    echo "FAIL: the proof of the $1 copy did not name the changed instances"
    failed=1
  fi
}

run_case intact equal
run_case wrong_tie differs
run_case cut_reset_buffer differs
run_case crossed_reset differs

[ $failed -eq 0 ] && echo "PASS: the intact copy was proved and each broken copy was rejected"
exit $failed
