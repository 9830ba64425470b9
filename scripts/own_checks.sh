#!/usr/bin/env bash
# The project's own checks on the final layout, each with its failing case
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/rdm/own
mkdir -p $out
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    tail -n 3 $out/$name.log | sed 's/^/   | /'
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 $out/$name.log | sed 's/^/   | /'
    echo "   FAIL"
  fi
}

final=build/rdm/flow/final
check floorplan make --no-print-directory check-floorplan-final
check floorplan-bad-input make --no-print-directory test-floorplan-check
check clock-tree make --no-print-directory check-clock-tree
check clock-tree-bad-input make --no-print-directory test-clock-tree-check
check tm2-spacing make --no-print-directory check-tm2-spacing
check tm2-spacing-bad-input make --no-print-directory test-tm2-spacing-check
check scan-shift make --no-print-directory check-scan SCAN_NETLIST=$final.v SCAN_OUT=build/rdm/scan_final
check scan-shift-bad-input make --no-print-directory test-scan-check SCAN_NETLIST=$final.v SCAN_OUT=build/rdm/scan_final
check reset-xcheck make --no-print-directory xcheck

echo
[ $failed -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
