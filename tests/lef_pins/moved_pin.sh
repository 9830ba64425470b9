#!/bin/sh
# The LEF pin comparison must pass an unchanged copy of the abstract and
# reject one in which dec_rd_addr[0] has moved by one routing track along its
# edge. Arguments: block LEF, pin table, technology LEF.
set -u
lef=$1
table=$2
tech=$3
pin='dec_rd_addr[0]'
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Unchanged copy
cp "$lef" "$work/same.lef"
if ! python3 scripts/lef_pins.py "$work/same.lef" --compare "$table" > "$work/same.log" 2>&1; then
  cat "$work/same.log"
  echo "FAIL: the unchanged abstract does not match $table, so the test proves nothing"
  exit 1
fi

# One track along the edge: across the pin's own layer direction
python3 - "$lef" "$tech" "$pin" "$work/moved.lef" <<'EOF' || exit 1
import re, sys
lef, tech, pin, out = sys.argv[1:]
layers = {}
for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", open(tech).read(), re.M | re.S):
    pitch = re.search(r"^\s*PITCH\s+([0-9.]+)", body, re.M)
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
    if pitch and direction:
        layers[name] = (float(pitch.group(1)), direction.group(1))
text = open(lef).read()
block = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
if not block:
    sys.exit(f"FAIL: no pin {pin} in {lef}")
shape = re.search(r"LAYER (\S+) ;\s*\n\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
if not shape or shape.group(1) not in layers:
    sys.exit(f"FAIL: no rectangle of {pin} on a routing layer")
layer = shape.group(1)
pitch, direction = layers[layer]
x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
if direction == "VERTICAL":
    x1, x2 = x1 + pitch, x2 + pitch
else:
    y1, y2 = y1 + pitch, y2 + pitch
moved = block.group(0).replace(shape.group(0), f"LAYER {layer} ;\n        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
open(out, "w").write(text.replace(block.group(0), moved))
print(f"moved {pin} on {layer} by {pitch} um {'east' if direction == 'VERTICAL' else 'north'}")
EOF

# Moved copy
python3 scripts/lef_pins.py "$work/moved.lef" --compare "$table" > "$work/moved.log" 2>&1
status=$?
cat "$work/moved.log"
if [ $status -eq 1 ] && grep -qF "$pin," "$work/moved.log"; then
  echo "PASS: the comparison rejects the moved pin"
  exit 0
fi
echo "FAIL: the comparison did not reject the moved pin (exit $status)"
exit 1
