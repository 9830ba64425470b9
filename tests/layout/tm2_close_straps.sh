#!/bin/sh
# The TopMetal2 spacing check must reject two straps of 6 um that have been
# moved to 3 um apart along their whole length.
set -u
def=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The first two TopMetal2 shapes of the VDD pin become 6 um wide, 3 um apart
awk '
  /^    - VDD / { in_vdd = 1 }
  in_vdd && /LAYER TopMetal2/ && moved < 2 {
    match($0, /\( -?[0-9]+ /); x0 = substr($0, RSTART + 2, RLENGTH - 3)
    match($0, /\) \( -?[0-9]+ /); x1 = substr($0, RSTART + 4, RLENGTH - 5)
    y0 = moved ? -12000 : -3000
    $0 = sprintf("        + LAYER TopMetal2 ( %s %d ) ( %s %d )", x0, y0, x1, y0 + 6000)
    moved++
  }
  /;$/ { in_vdd = 0 }
  { print }
' "$def" > "$work/close.def"
if cmp -s "$def" "$work/close.def"; then
  echo "FAIL: no TopMetal2 strap of VDD to move in $def"
  exit 1
fi

python3 scripts/check_tm2_spacing.py "$work/close.def" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed two wide straps 3 um apart"
  exit 1
fi
if ! grep -q '^FAIL VDD .* and VDD .*: 3.00 um apart' "$work/check.log"; then
  echo "FAIL: the check did not name the two straps"
  exit 1
fi
echo "PASS: the close straps were rejected"
