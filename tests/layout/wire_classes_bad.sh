#!/bin/sh
# The wire length split must stop on a DEF cut off inside its nets, and on a
# total that differs from the recorded one.
set -u
def=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# The DEF up to the middle of its NETS section
awk '/^NETS / { inside = 1 } inside && ++lines > 400000 { exit } { print }' "$def" > "$work/truncated.def"
python3 scripts/wire_classes.py --def "$work/truncated.def" --lef "$@" > "$work/truncated.log" 2>&1
result=$?
cat "$work/truncated.log"
if [ $result -eq 0 ] || ! grep -q "^FAIL wire_classes: section NETS has no end" "$work/truncated.log"; then
  echo "FAIL: the truncated DEF was not rejected"
  status=1
fi

# A record 1 mm above the layout's own total
python3 scripts/wire_classes.py --def "$def" --lef "$@" > "$work/total.log" 2>&1 || status=1
total=$(awk '$1 == "total" { print $(NF - 1) }' "$work/total.log")
awk -v total="$total" 'BEGIN { printf "name,figure,value\nrdm,wire_length_um,%.1f\n", total + 1000 }' > "$work/record.csv"
python3 scripts/wire_classes.py --def "$def" --lef "$@" --record "$work/record.csv" --name rdm > "$work/record.log" 2>&1
result=$?
grep '^FAIL' "$work/record.log"
if [ $result -eq 0 ] || ! grep -q "^FAIL total against the recorded wire_length_um of rdm" "$work/record.log"; then
  echo "FAIL: a total 1 mm off the record was not rejected"
  status=1
fi

[ $status -eq 0 ] && echo "PASS: the truncated DEF and the wrong record were rejected"
exit $status
