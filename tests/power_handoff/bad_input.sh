#!/bin/sh
# The hand-off table must stop on a sign-off output or access count that is
# missing, cut off or from another window.
# Arguments: sign-off output folder, access counts of the same revision.
set -u
signoff=$1
accesses=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# A copy of the sign-off output whose files link to the real ones
copy_signoff() {
  rm -rf "$work/signoff"
  mkdir -p "$work/signoff/power" "$work/signoff/activity"
  ln -s "$(realpath "$signoff/report.json")" "$work/signoff/report.json"
  ln -s "$(realpath "$signoff/activity/activity.tcl")" "$work/signoff/activity/activity.tcl"
  for file in instances.tsv macro0.lib; do
    ln -s "$(realpath "$signoff/power/$file")" "$work/signoff/power/$file"
  done
}

run_handoff() {
  python3 scripts/power_handoff.py --out "$work/out" --revision C "$work/signoff" "$1" "power copy" > "$work/run.log" 2>&1
}

expect_failure() {
  label=$1
  message=$2
  run_handoff "$3"
  result=$?
  tail -1 "$work/run.log"
  if [ $result -eq 0 ] || ! grep -q "^FAIL power_handoff: .*$message" "$work/run.log"; then
    echo "FAIL: the hand-off table did not reject $label"
    status=1
  fi
}

# The inputs as they are
copy_signoff
if run_handoff "$accesses"; then
  echo "PASS: the inputs as they are give a table"
else
  tail -1 "$work/run.log"
  echo "FAIL: the inputs as they are were rejected"
  status=1
fi

# No report, a report without the macro figure, a failed report
rm "$work/signoff/report.json"
expect_failure "a sign-off output without its report" "no sign-off report" "$accesses"
python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['figures']['macro_power_mw']; json.dump(report, open(sys.argv[2], 'w'))" \
  "$signoff/report.json" "$work/signoff/report.json"
expect_failure "a report without macro_power_mw" "has no figure macro_power_mw" "$accesses"
python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['verdict'] = 'FAIL'; json.dump(report, open(sys.argv[2], 'w'))" \
  "$signoff/report.json" "$work/signoff/report.json"
expect_failure "a report whose verdict is FAIL" "not PASS" "$accesses"

# A partial run is taken only as a power-only run whose power check passed
python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['verdict'] = 'PARTIAL'; json.dump(report, open(sys.argv[2], 'w'))" \
  "$signoff/report.json" "$work/signoff/report.json"
expect_failure "a partial run of more checks than power" "nor a power-only run" "$accesses"
python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['verdict'] = 'PARTIAL'; report['checks'] = {'power': dict(report['checks']['power'], status='fail')}; json.dump(report, open(sys.argv[2], 'w'))" \
  "$signoff/report.json" "$work/signoff/report.json"
expect_failure "a power-only run whose power check failed" "nor a power-only run" "$accesses"

# The power table without one macro
copy_signoff
rm "$work/signoff/power/instances.tsv"
grep -v '^u_store2\.u_mem	' "$signoff/power/instances.tsv" > "$work/signoff/power/instances.tsv"
expect_failure "a power table without u_store2's macro" "macros of the power table sum to" "$accesses"

# Access counts missing, cut short, unparsed, from another window and off sign-off's activity
copy_signoff
expect_failure "a missing access count" "no access count" "$work/absent.csv"
head -n 5 "$accesses" > "$work/accesses.csv"
expect_failure "access counts without their last macros" "has no count for" "$work/accesses.csv"
sed '3s/,1604,/,16o4,/' "$accesses" > "$work/accesses.csv"
expect_failure "an access count with a letter in it" "unparsed count" "$work/accesses.csv"
awk -F, 'BEGIN { OFS = "," } NR > 1 { $7 = $7 / 2 } { print }' "$accesses" > "$work/accesses.csv"
expect_failure "access counts over half the workload" "ns of workload" "$work/accesses.csv"
sed '3s/,1604,/,1504,/' "$accesses" > "$work/accesses.csv"
expect_failure "a store read count 100 short" "duty gives" "$work/accesses.csv"

[ $status -eq 0 ] && echo "PASS: the missing report, figure and count, the failed report, the partial runs, the cut power table and the cut, unparsed, short and wrong counts were rejected"
exit $status
