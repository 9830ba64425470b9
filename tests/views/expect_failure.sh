#!/bin/sh
# Runs a check on a bad input and passes only when it fails with the expected line
set -u
expected=$1
shift
log=$(mktemp)
trap 'rm -f "$log"' EXIT

"$@" > "$log" 2>&1
status=$?
grep -E '^(pass|FAIL|check_gds)' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed the bad input"
  exit 1
fi
if ! grep -qF -- "$expected" "$log"; then
  tail -5 "$log"
  echo "FAIL: the check failed without '$expected'"
  exit 1
fi
echo "PASS: the bad input was rejected with '$expected'"
