#!/bin/sh
# The grade's class table must be made from two readable reports of one mode
# and fail on an unparsed line, a missing class and reports of two modes.
# Each case edits a copy of the given reports in a temporary folder.
# $1 report at the longer period, $2 report at the shorter period
set -u
long=$1
short=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# $1 expected text, $2 long report, $3 short report, $4 what was changed
expect_failure() {
  python3 scripts/grade_table.py "$2" "$3" > "$work/table.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL: accepted $4"
    failures=$((failures + 1))
  elif ! grep -qF -- "$1" "$work/table.log"; then
    cat "$work/table.log"
    echo "FAIL: rejected $4 without '$1'"
    failures=$((failures + 1))
  else
    echo "PASS: rejected $4"
  fi
}

if python3 scripts/grade_table.py "$long" "$short" > "$work/table.log" 2>&1; then
  echo "PASS: the reports as they are give a table"
else
  cat "$work/table.log"
  echo "FAIL: the reports as they are were rejected"
  failures=$((failures + 1))
fi

sed '3s/^setup slow \([a-z_]*\) [-0-9.]*/setup slow \1 fast/' "$short" > "$work/unparsed.txt"
expect_failure "unparsed slack" "$long" "$work/unparsed.txt" "a slack that is not a number"

sed '2d' "$short" > "$work/missing.txt"
expect_failure "different classes" "$long" "$work/missing.txt" "a report without its first class"

sed '1s/ mode [a-z]* / mode shift /' "$short" > "$work/mode.txt"
sed '1s/ mode [a-z]* / mode func /' "$long" > "$work/mode_long.txt"
expect_failure "of modes" "$work/mode_long.txt" "$work/mode.txt" "reports of two modes"

printf 'setup slow sram_read\n' >> "$work/truncated.txt"
cat "$short" "$work/truncated.txt" > "$work/cut.txt"
expect_failure "unparsed line" "$long" "$work/cut.txt" "a report with a cut line"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures cases of the class table went wrong"
  exit 1
fi
echo "PASS: the class table reads both reports and rejects each broken copy"
