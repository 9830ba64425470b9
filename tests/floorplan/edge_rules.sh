#!/bin/sh
# The floorplan check must reject a layout of an outline with edge keep-outs
# and a pin-free side (revision C) when a decoder pin sits on the south edge,
# when a gap between SRAM columns or the strip between the bottom SRAM row
# and the south edge has lost its placement blockage, and when the settings
# ask for another die aspect. Arguments: DEF, settings, then the LEF files.
set -u
def=$1
settings=$2
shift 2
lef="$*"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_failure() {
  label=$1
  message=$2
  python3 scripts/check_floorplan.py --def "$work/$label.def" --settings "$3" --lef $lef > "$work/$label.log" 2>&1
  result=$?
  grep '^FAIL' "$work/$label.log"
  if [ $result -eq 0 ] || ! grep '^FAIL' "$work/$label.log" | grep -qF -- "$message"; then
    echo "FAIL: the check did not reject the $label layout with '$message'"
    status=1
  fi
}

# The first decoder pin moved to the middle of the south edge
pin=$(awk '/^PINS / { pins = 1 } /^END PINS/ { exit }
  pins && $1 == "-" && $2 ~ /^dec_/ { print $2; exit }' "$def")
if [ -z "$pin" ]; then
  echo "FAIL: no dec_* pin in $def"
  exit 1
fi
PIN=$pin awk '
  /^DIEAREA / { middle = int($7 / 2) }
  /^PINS / { pins = 1 }
  /^END PINS/ { pins = 0 }
  pins && $1 == "-" { inside = ($2 == ENVIRON["PIN"]) }
  inside && ($2 == "PLACED" || $2 == "FIXED") && !done {
    $4 = middle
    $5 = 360
    $0 = "        " $0
    done = 1
  }
  { print }
  END { if (!done) exit 1 }
' "$def" > "$work/south_pin.def" || { echo "FAIL: cannot move $pin in $def"; exit 1; }
expect_failure south_pin "pin $pin lies on the bottom edge, which carries no pins" "$settings"

# Blockages of the first gap between columns and of the widest strip at the
# lowest y, each taken out in a layout of its own
read gap strip <<EOF
$(awk '/^BLOCKAGES / { inside = 1; next } /^END BLOCKAGES/ { exit }
  inside && $2 == "PLACEMENT" {
    width = $9 - $5
    if (gap == "" && width < 100000) gap = NR
    if (width > widest || (width == widest && $6 < low)) { widest = width; low = $6; strip = NR }
  }
  END { print gap, strip }' "$def")
EOF
if [ -z "$gap" ] || [ -z "$strip" ] || [ "$gap" = "$strip" ]; then
  echo "FAIL: no gap blockage and edge strip in $def"
  exit 1
fi
for label in gap strip; do
  eval line=\$$label
  awk -v line="$line" '/^BLOCKAGES / { $2 -= 1 } NR != line { print }' "$def" > "$work/open_$label.def"
done
gap_x=$(awk -v line="$gap" 'NR == line { printf "x %.2f to %.2f", $5 / 1000, $9 / 1000 }' "$def")
expect_failure open_gap "no placement blockage over the gap $gap_x" "$settings"
expect_failure open_strip "no placement blockage between SRAM row" "$settings"
if ! grep -q 'FAIL no placement blockage between SRAM row .* and the south edge' "$work/open_strip.log"; then
  echo "FAIL: the check did not name the south edge's strip"
  status=1
fi

# The same layout held to a die aspect of 2.01:1
{
  echo "source $settings"
  echo "set die_aspect 2.01"
} > "$work/aspect.tcl"
cp "$def" "$work/aspect.def"
expect_failure aspect "planned 2.01:1 within a site" "$work/aspect.tcl"

[ $status -eq 0 ] && echo "PASS: the south pin, the open gap, the open edge strip and the wrong aspect were rejected"
exit $status
