#!/bin/sh
# The LEF pin comparison must pass an unchanged copy of the abstract and
# reject one in which the first VDD TopMetal2 strap has moved by one
# TopMetal2 pitch across its length. Arguments: block LEF, pin table,
# technology LEF.
set -u
lef=$1
table=$2
tech=$3
pin=VDD
layer=TopMetal2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Unchanged copy
cp "$lef" "$work/same.lef"
if ! python3 scripts/lef_pins.py "$work/same.lef" --compare "$table" > "$work/same.log" 2>&1; then
  cat "$work/same.log"
  echo "FAIL: the unchanged abstract does not match $table, so the test proves nothing"
  exit 1
fi

# One pitch across the strap: north for a strap longer in x, east otherwise.
# The rows that the comparison must report go to expected.txt.
python3 - "$lef" "$tech" "$pin" "$layer" "$work" <<'PYTHON' || exit 1
import re, sys
lef, tech, pin, layer, work = sys.argv[1:]
body = re.search(r"^LAYER " + layer + r"\n(.*?)^END " + layer, open(tech).read(), re.M | re.S)
pitch = body and re.search(r"^\s*PITCH\s+([0-9.]+)", body.group(1), re.M)
if not pitch:
    sys.exit(f"FAIL: no pitch of {layer} in {tech}")
pitch = float(pitch.group(1))
text = open(lef).read()
block = re.search(r"^  PIN " + pin + r"\n.*?^  END " + pin + r"\n", text, re.M | re.S)
if not block:
    sys.exit(f"FAIL: no pin {pin} in {lef}")
port = re.search(r"LAYER " + layer + r" ;\s*\n\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
if not port:
    sys.exit(f"FAIL: no {layer} rectangle of {pin}")
x1, y1, x2, y2 = (float(value) for value in port.groups())
if abs(x2 - x1) > abs(y2 - y1):
    moved = (x1, y1 + pitch, x2, y2 + pitch)
    way = "north"
else:
    moved = (x1 + pitch, y1, x2 + pitch, y2)
    way = "east"
rect = port.group(0).split("RECT")[1]
new = port.group(0).replace(rect, "  " + " ".join(f"{value:.3f}" for value in moved) + " ;")
open(f"{work}/moved.lef", "w").write(text.replace(block.group(0), block.group(0).replace(port.group(0), new, 1)))
direction = re.search(r"^\s*DIRECTION\s+(\w+)", block.group(0), re.M)
rows = [",".join([pin, direction.group(1) if direction else "", layer] + [f"{value:.3f}" for value in box])
        for box in ((x1, y1, x2, y2), moved)]
open(f"{work}/expected.txt", "w").write(f"missing from the LEF: {rows[0]}\nnot in the table:     {rows[1]}\n")
print(f"moved the {pin} strap at {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} on {layer} by {pitch:g} um {way}")
PYTHON

# Moved copy: rejected, with the strap's old rectangle missing and its new one extra
python3 scripts/lef_pins.py "$work/moved.lef" --compare "$table" > "$work/moved.log" 2>&1
status=$?
cat "$work/moved.log"
if [ $status -eq 1 ] && [ "$(grep -v '^LEF PINS' "$work/moved.log")" = "$(cat "$work/expected.txt")" ]; then
  echo "PASS: the comparison rejects the moved strap"
  exit 0
fi
echo "FAIL: the comparison did not reject the moved strap alone (exit $status), expected:"
cat "$work/expected.txt"
exit 1
