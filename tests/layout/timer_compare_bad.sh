#!/bin/sh
# The timer comparison must reject a router slack 0.1 ns better than sign-off's at one
# endpoint, a router list without one of sign-off's worst endpoints, a list cut off before
# its end line, and a sign-off slack file cut off the same way.
# Arguments: the router's slack (scripts/timer_slack.tcl), a sign-off slack run's folder.
set -u
flow=$1
signoff=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_failure() {
  label=$1
  message=$2
  shift 2
  python3 scripts/compare_timers.py --limit 0.02 "$@" > "$work/check.log" 2>&1
  result=$?
  grep -E '^(pass|FAIL|compare_timers)' "$work/check.log"
  if [ $result -eq 0 ] || ! grep -qF -- "$message" "$work/check.log"; then
    echo "FAIL: the comparison did not reject $label"
    status=1
  fi
}

# Sign-off's worst setup endpoint
tsv=$signoff/timing/func/slow_1p08V_125C/sta.tsv
worst_line=$(awk -F'\t' '$1 == "slack" && $2 == "max" && ($3 == "setup" || $3 == "output setup")' "$tsv" | sort -t"$(printf '\t')" -k5,5g | head -1)
worst=$(echo "$worst_line" | cut -f6)
worst_slack=$(echo "$worst_line" | cut -f5)
if [ -z "$worst" ] || ! grep -qF "	$worst	" "$flow"; then
  echo "FAIL: no worst setup endpoint of $tsv in $flow"
  exit 1
fi

awk -F'\t' -v end="$worst" -v slack="$worst_slack" 'BEGIN { OFS = "\t" } $1 == "setup" && $4 == end { $3 = sprintf("%.6f", slack + 0.1) } { print }' "$flow" > "$work/better.tsv"
expect_failure "a slack 0.1 ns better than sign-off's" "endpoints differ by more than 0.02 ns, $worst by +0.1000" \
  --flow "$work/better.tsv" --signoff "$signoff"

awk -F'\t' -v end="$worst" '!($1 == "setup" && $4 == end)' "$flow" > "$work/short.tsv"
expect_failure "a list without $worst" "not in the router's list, $worst first" --flow "$work/short.tsv" --signoff "$signoff"

grep -v '^end$' "$flow" > "$work/cut.tsv"
expect_failure "a list without its end line" "cut.tsv has no end line" --flow "$work/cut.tsv" --signoff "$signoff"

mkdir -p "$work/signoff/timing/func/slow_1p08V_125C" "$work/signoff/timing/func/fast_1p32V_m40C"
cp "$signoff/timing/func/fast_1p32V_m40C/sta.tsv" "$work/signoff/timing/func/fast_1p32V_m40C/"
grep -v '^end$' "$tsv" > "$work/signoff/timing/func/slow_1p08V_125C/sta.tsv"
expect_failure "a sign-off slack file without its end line" "sta.tsv has no end line" --flow "$flow" --signoff "$work/signoff"

[ $status -eq 0 ] && echo "PASS: the better slack, the missing endpoint and both cut files were rejected"
exit $status
