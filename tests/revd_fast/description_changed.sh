#!/bin/sh
# The comparison of the 122.88 MHz grade's design description with revision D's must
# pass them as they are and reject copies that differ in more than core_clk's
# period and target, each in a temporary folder.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
compare() {
  python3 scripts/compare_copy.py "$1" designs/rdm_revd.json --clock core_clk=8.138
}

# $1 expected text of the failure, $2 changed copy, $3 what was changed
expect_failure() {
  compare "$2" > "$work/check.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL: accepted $3"
    failures=$((failures + 1))
  elif ! grep -qF -- "$1" "$work/check.log"; then
    cat "$work/check.log"
    echo "FAIL: rejected $3 without '$1'"
    failures=$((failures + 1))
  else
    echo "PASS: rejected $3"
  fi
}

# $1 output file, $2 Python statement on the grade's description "design"
changed() {
  python3 -c "
import json, sys
design = json.load(open('designs/rdm_revd_fast.json'))
$2
json.dump(design, open(sys.argv[1], 'w'), indent=2)
" "$1"
}

if compare designs/rdm_revd_fast.json; then
  echo "PASS: the descriptions as they are pass"
else
  echo "FAIL: the descriptions as they are were rejected"
  failures=$((failures + 1))
fi

changed "$work/fab_clk.json" 'design["clocks"][1]["period_ns"] = 8.0'
expect_failure "clocks differs" "$work/fab_clk.json" "a copy with fab_clk at 8 ns"

changed "$work/target.json" 'design["clocks"][0]["target_ns"] = 8.695'
expect_failure "clocks differs" "$work/target.json" "a copy whose core_clk target stays at 8.695 ns"

changed "$work/seconds.json" 'design["bench"]["seconds"] = 20'
expect_failure "bench.seconds differs" "$work/seconds.json" "a copy whose bench runs longer"

changed "$work/runs.json" 'design["bench"]["plusargs"] = design["bench"]["plusargs"][:-1]'
expect_failure "bench.plusargs differs" "$work/runs.json" "a copy without its last run"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures cases of the grade's description comparison went wrong"
  exit 1
fi
echo "PASS: the comparison passes the grade's description and rejects each changed copy"
