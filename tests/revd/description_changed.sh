#!/bin/sh
# The comparison of revision D's design description with C1's must pass
# them as they are and reject copies that differ in more than the paths, each
# in a temporary folder.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
compare() {
  python3 scripts/compare_copy.py "$1" designs/rdm_revc1.json --path build/revc1/src/=build/revd/src/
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

if compare designs/rdm_revd.json; then
  echo "PASS: the descriptions as they are pass"
else
  echo "FAIL: the descriptions as they are were rejected"
  failures=$((failures + 1))
fi

python3 -c '
import json, sys
design = json.load(open("designs/rdm_revd.json"))
design["bench"]["plusargs"] = design["bench"]["plusargs"][:-1]
json.dump(design, open(sys.argv[1], "w"), indent=2)
' "$work/fewer_runs.json"
expect_failure "bench.plusargs differs" "$work/fewer_runs.json" "a copy without its last run"

sed 's|"build/revc1/src/tb/rdm_tb.sv"|"build/power/src/tb/rdm_tb.sv"|' designs/rdm_revc1.json > "$work/other_bench.json"
expect_failure "bench.files differs" "$work/other_bench.json" "a copy that runs the C1 copy's bench file"

python3 -c '
import json, sys
design = json.load(open("designs/rdm_revd.json"))
design["clocks"][0]["period_ns"] = 8.0
json.dump(design, open(sys.argv[1], "w"), indent=2)
' "$work/other_clock.json"
expect_failure "clocks differs" "$work/other_clock.json" "a copy with another clock period"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures cases of the description comparison went wrong"
  exit 1
fi
echo "PASS: the description comparison passes revision D's description and rejects each changed copy"
