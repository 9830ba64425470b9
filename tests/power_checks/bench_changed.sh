#!/bin/sh
# The bench comparison must pass the two design descriptions as they are and
# reject copies whose bench sections differ, each in a temporary folder.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# $1 expected text of the failure, $2 changed copy, $3 what was changed
expect_failure() {
  python3 scripts/compare_bench.py "$2" designs/rdm_id.json > "$work/check.log" 2>&1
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

if python3 scripts/compare_bench.py designs/rdm_power.json designs/rdm_id.json; then
  echo "PASS: the descriptions as they are pass"
else
  echo "FAIL: the descriptions as they are were rejected"
  failures=$((failures + 1))
fi

python3 -c '
import json, sys
design = json.load(open("designs/rdm_power.json"))
design["bench"]["plusargs"] = design["bench"]["plusargs"][1:]
json.dump(design, open(sys.argv[1], "w"), indent=2)
' "$work/fewer_runs.json"
expect_failure "bench.plusargs differs" "$work/fewer_runs.json" "a copy without the workload run"

sed 's|"build/id/src/tb/rdm_tb.sv"|"build/power/src/tb/rdm_tb.sv"|' designs/rdm_power.json > "$work/other_bench.json"
if cmp -s designs/rdm_power.json "$work/other_bench.json"; then
  echo "FAIL: no bench file name to change in designs/rdm_power.json"
  failures=$((failures + 1))
else
  expect_failure "bench.files differs" "$work/other_bench.json" "a copy that runs the power copy's bench file"
fi

python3 -c '
import json, sys
design = json.load(open("designs/rdm_power.json"))
del design["bench"]
json.dump(design, open(sys.argv[1], "w"), indent=2)
' "$work/no_bench.json"
expect_failure "has no bench section" "$work/no_bench.json" "a copy without a bench section"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures cases of the bench comparison went wrong"
  exit 1
fi
echo "PASS: the bench comparison passes the descriptions and rejects each changed copy"
