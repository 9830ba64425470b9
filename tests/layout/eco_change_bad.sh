#!/bin/sh
# The ECO change check must reject a final layout with one SRAM moved by a
# site, one with 2,400 more standard cells moved, which alone is over 5%, and
# one with a clock gate moved by a site.
set -u
start=$1
final=$2
shift 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# One SRAM a site to the east
awk '
  / RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( / && !done {
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 480; break }
    $0 = "    " $0
    name = $2
    done = 1
  }
  { print }
  END { print name > "/dev/stderr" }
' "$final" > "$work/macro.def" 2> "$work/macro.name"
macro=$(cat "$work/macro.name")
if [ -z "$macro" ]; then
  echo "FAIL: no SRAM to move in $final"
  exit 1
fi
python3 scripts/check_eco_change.py --start "$start" --final "$work/macro.def" --lef "$@" --limit-pct 5 > "$work/macro.log" 2>&1
result=$?
cat "$work/macro.log"
if [ $result -eq 0 ] || ! grep -q "^FAIL macro $macro changed" "$work/macro.log"; then
  echo "FAIL: the check did not reject $macro moved by 0.48 um"
  status=1
fi

# 2,400 placed standard cells a site to the east
awk '
  / sg13g2_/ && !/ sg13g2_(fill|decap)_/ && / PLACED \( / && moved < 2400 {
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 480; break }
    $0 = "    " $0
    moved++
  }
  { print }
' "$final" > "$work/moved.def"
python3 scripts/check_eco_change.py --start "$start" --final "$work/moved.def" --lef "$@" --limit-pct 5 > "$work/moved.log" 2>&1
result=$?
cat "$work/moved.log"
if [ $result -eq 0 ] || ! grep -q "^FAIL .* standard cells added, resized or moved, over the limit" "$work/moved.log"; then
  echo "FAIL: the check did not reject 2,400 more moved cells"
  status=1
fi

# One clock gate a site to the east
awk '
  / sg13g2_slgcp_1 \+ PLACED \( / && !done {
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 480; break }
    $0 = "    " $0
    name = $2
    done = 1
  }
  { print }
  END { print name > "/dev/stderr" }
' "$final" > "$work/gate.def" 2> "$work/gate.name"
gate=$(cat "$work/gate.name")
if [ -z "$gate" ]; then
  echo "FAIL: no clock gate to move in $final"
  exit 1
fi
python3 scripts/check_eco_change.py --start "$start" --final "$work/gate.def" --lef "$@" --limit-pct 5 \
  --keep-clock-tree > "$work/gate.log" 2>&1
result=$?
cat "$work/gate.log"
if [ $result -eq 0 ] || ! grep -qF "FAIL clock tree cell $gate changed" "$work/gate.log"; then
  echo "FAIL: the check did not reject the clock gate $gate moved by 0.48 um"
  status=1
fi

[ $status -eq 0 ] && echo "PASS: the moved SRAM, the moved cells and the moved clock gate were rejected"
exit $status
