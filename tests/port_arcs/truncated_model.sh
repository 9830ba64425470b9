#!/bin/sh
# The port arc comparison must pass two revisions' models and reject a copy of
# the second that is cut off halfway, one with a constraint table short of its
# last value and one without llr_tvalid's hold arc.
# Arguments: the earlier and the later revision's timing model, then any
# options of the comparison (the ports whose arcs the later one adds).
set -u
before=$1
after=$2
shift 2
options="$*"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

compare() {
  python3 scripts/compare_port_arcs.py "$before" "$1" --labels before after $options > "$2" 2>&1
}

# The models as they are
if ! compare "$after" "$work/same.log"; then
  cat "$work/same.log"
  echo "FAIL: the models as they are do not compare, so the test proves nothing"
  exit 1
fi

# Cut off halfway, a table one value short, an arc taken out
lines=$(wc -l < "$after")
head -n $((lines / 2)) "$after" > "$work/truncated.lib"
python3 - "$after" "$work" <<'PYTHON' || exit 1
import re, sys
model, work = sys.argv[1:]
text = open(model).read()

start = text.index('pin("llr_tvalid")')
table = re.compile(r'(rise_constraint\(\w+\) \{\s*values\(.*?),[^,"]*"\);', re.S).search(text, start)
if not table:
    sys.exit("FAIL: no constraint table on llr_tvalid")
open(f"{work}/short.lib", "w").write(text[:table.start()] + table.group(1) + '");' + text[table.end():])

arc = re.compile(r'\n      timing\(\) \{\n        related_pin : "core_clk";\n        timing_type : hold_rising;')
found = arc.search(text, start)
depth, end = 0, text.index("{", found.start())
while True:
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    end += 1
    if depth == 0:
        break
open(f"{work}/no_hold.lib", "w").write(text[:found.start()] + text[end:])
PYTHON

# Each copy must fail, for its own reason alone
expect_failure() {
  label=$1
  message=$2
  compare "$work/$label.lib" "$work/$label.log"
  result=$?
  grep '^FAIL ' "$work/$label.log"
  if [ $result -ne 1 ]; then
    echo "FAIL: the comparison gave exit $result on the $label model, not 1"
    status=1
  fi
  if ! grep -q "^FAIL .*$message" "$work/$label.log" || [ "$(grep -c '^FAIL ' "$work/$label.log")" -ne 1 ]; then
    echo "FAIL: the comparison did not report '$message' as its only failure on the $label model"
    status=1
  fi
}
expect_failure truncated "the file ends inside"
expect_failure short "rise_constraint holds 80 values, its indices 81"
expect_failure no_hold "llr_tvalid: no hold arc from core_clk in after"

[ $status -eq 0 ] && echo "PASS: the models compare, and the truncated, short and incomplete copies were rejected"
exit $status
