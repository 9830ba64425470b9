#!/bin/sh
# The floorplan check must reject a placed design whose bottom-row SRAM has
# been turned back to R0, so that its pins face the south edge.
set -u
def=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -E '/^ *- u_bank_s1[./]u_mem /s/ FS ;/ N ;/' "$def" > "$work/flipped.def"
if cmp -s "$def" "$work/flipped.def"; then
  echo "FAIL: no u_bank_s1 SRAM in MX to flip in $def"
  exit 1
fi

python3 scripts/check_floorplan.py --def "$work/flipped.def" "$@" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed a flipped SRAM"
  exit 1
fi
if ! grep -q 'u_bank_s1.*is N, planned MX' "$work/check.log"; then
  echo "FAIL: the check did not name the flipped SRAM"
  exit 1
fi
echo "PASS: the flipped SRAM was rejected"
