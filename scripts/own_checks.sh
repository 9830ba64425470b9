#!/usr/bin/env bash
# The project's own checks on the final layout, each with its failing case
set -uo pipefail
cd "$(dirname "$0")/.."
# Revision A's final layout by default. Another revision names its layout
# folder, output folder, the pin window of its moved interface and the layout
# it started from.
layout=${OWN_LAYOUT:-build/rdm/flow}
out=${OWN_OUT:-build/rdm/own}
mkdir -p $out
layout_vars=()
if [ -n "${OWN_LAYOUT:-}" ]; then
  layout_vars+=("LAYOUT_OUT=$layout")
fi
if [ -n "${OWN_PIN_WINDOW:-}" ]; then
  layout_vars+=("PIN_WINDOW=--pin-window $OWN_PIN_WINDOW")
fi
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

final=$layout/final
if [ -n "${OWN_LAYOUT:-}" ]; then
  scan_out=$out/scan
  floorplan_test=test-floorplan-check-final
else
  scan_out=build/rdm/scan_final
  floorplan_test=test-floorplan-check
fi
check floorplan make --no-print-directory check-floorplan-final "${layout_vars[@]}"
check floorplan-bad-input make --no-print-directory $floorplan_test "${layout_vars[@]}"
check clock-tree make --no-print-directory check-clock-tree "${layout_vars[@]}"
check clock-tree-bad-input make --no-print-directory test-clock-tree-check "${layout_vars[@]}"
check tm2-spacing make --no-print-directory check-tm2-spacing "${layout_vars[@]}"
check tm2-spacing-bad-input make --no-print-directory test-tm2-spacing-check "${layout_vars[@]}"
check scan-shift make --no-print-directory check-scan SCAN_NETLIST=$final.v SCAN_OUT=$scan_out
check scan-shift-bad-input make --no-print-directory test-scan-check SCAN_NETLIST=$final.v SCAN_OUT=$scan_out
check reset-xcheck make --no-print-directory xcheck
if [ -n "${OWN_ECO_START:-}" ]; then
  check eco-change make --no-print-directory check-eco-change "${layout_vars[@]}" ECO_START=$OWN_ECO_START
  check eco-change-bad-input make --no-print-directory test-eco-change-check "${layout_vars[@]}" ECO_START=$OWN_ECO_START
fi

echo
[ $failed -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
