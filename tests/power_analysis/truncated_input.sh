#!/bin/sh
# The power analysis must stop on a sign-off output, DEF, access count or
# hold path table that was cut off.
# Arguments: sign-off output folder, final DEF, access counts, hold paths.
set -u
signoff=$1
def=$2
accesses=$3
holds=$4
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# A copy of the sign-off output whose files link to the real ones, but for
# the one file that a case cuts
copy_signoff() {
  rm -rf "$work/signoff"
  mkdir -p "$work/signoff/power" "$work/signoff/activity"
  ln -s "$(realpath "$signoff/report.json")" "$work/signoff/report.json"
  for file in instances.tsv clocks.log macro0.lib; do
    ln -s "$(realpath "$signoff/power/$file")" "$work/signoff/power/$file"
  done
  ln -s "$(realpath "$signoff/activity/activity.tcl")" "$work/signoff/activity/activity.tcl"
}

expect_failure() {
  label=$1
  message=$2
  layout=$3
  shift 3
  python3 scripts/power_analysis.py "$work/signoff" "$layout" --out "$work/out" "$@" > "$work/run.log" 2>&1
  result=$?
  tail -1 "$work/run.log"
  if [ $result -eq 0 ] || ! grep -q "^FAIL power_analysis: .*$message" "$work/run.log"; then
    echo "FAIL: the analysis did not reject $label"
    status=1
  fi
}

# The power table without its last 3,000 instances
copy_signoff
rm "$work/signoff/power/instances.tsv"
head -n -3000 "$signoff/power/instances.tsv" > "$work/signoff/power/instances.tsv"
expect_failure "a power table cut short" "the power table sums to" "$def"

# The clock group list without its last lines
copy_signoff
rm "$work/signoff/power/clocks.log"
head -n 5000 "$signoff/power/clocks.log" > "$work/signoff/power/clocks.log"
expect_failure "a clock group list cut short" "ends before SCRIPT FINISHED" "$def"

# The activity file cut after 100,000 whole lines, and cut inside a line
copy_signoff
rm "$work/signoff/activity/activity.tcl"
head -n 100000 "$signoff/activity/activity.tcl" > "$work/signoff/activity/activity.tcl"
expect_failure "an activity file cut after a line" "ends before its annotation loop" "$def"
head -c 5000000 "$signoff/activity/activity.tcl" > "$work/signoff/activity/activity.tcl"
expect_failure "an activity file cut inside a line" "unparsed line" "$def"

# The report without its clock power figure
copy_signoff
rm "$work/signoff/report.json"
python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['figures']['clock_power_mw']; json.dump(report, open(sys.argv[2], 'w'))" \
  "$signoff/report.json" "$work/signoff/report.json"
expect_failure "a report without clock_power_mw" "has no figure clock_power_mw" "$def"

# The DEF cut inside its nets
copy_signoff
awk '/^NETS / { inside = 1 } inside && ++lines > 300000 { exit } { print }' "$def" > "$work/truncated.def"
expect_failure "a DEF cut inside its nets" "NETS section of .* has no end" "$work/truncated.def"

# The access counts without their last macros, and the hold paths cut inside a line
copy_signoff
head -n 5 "$accesses" > "$work/accesses.csv"
expect_failure "access counts cut short" "has no count for" "$def" --accesses "$work/accesses.csv"
head -c 20000 "$holds" > "$work/holds.tsv"
expect_failure "hold paths cut inside a line" "fields, not 11" "$def" --accesses "$accesses" --holds "$work/holds.tsv"

[ $status -eq 0 ] && echo "PASS: the cut power table, clock list, activity file, report, DEF, access counts and hold paths were rejected"
exit $status
