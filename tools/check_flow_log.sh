#!/bin/sh
# Fails on the layout tool's messages for constraints that match nothing and
# for gaps that check_setup reports. Stage errors already stop the run.
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "flow log $log is missing or empty"
    status=1
    continue
  fi
  if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
    echo "$log: a constraint matches nothing"
    status=1
  fi
  if grep -E '^Warning: There (is|are) [0-9]+ ' "$log"; then
    echo "$log: check_setup reports a gap in the constraints"
    status=1
  fi
done
exit $status
