#!/usr/bin/env bash
# The project's own checks on the final layout, each with its failing case
set -uo pipefail
cd "$(dirname "$0")/.."
# Revision A's final layout by default. Another layout names its folder, the
# output folder, its settings file, the pin window of a moved interface, the
# layout it started from and the patched sources it was built from.
# OWN_SPARES=1 marks a layout with spare cells, OWN_SPARE_PLAN its own plan,
# OWN_USED_SPARE_FLOPS the spare flops that a metal fix has connected, and
# OWN_ECO_LIMIT_PCT the share of cells that an ECO may touch (5% unless set).
# OWN_EXTRA_CHECKS names a revision's own further checks as NAME:TARGET
# pairs, each run as a make target after the spare checks.
layout=${OWN_LAYOUT:-build/rdm/flow}
out=${OWN_OUT:-build/rdm/own}
settings=${OWN_SETTINGS:-flow/rdm/setup.tcl}
mkdir -p $out
layout_vars=("FLOORPLAN_SETTINGS=$settings")
if [ -n "${OWN_LAYOUT:-}" ]; then
  layout_vars+=("LAYOUT_OUT=$layout")
fi
if [ -n "${OWN_PIN_WINDOW:-}" ]; then
  layout_vars+=("PIN_WINDOW=--pin-window $OWN_PIN_WINDOW")
fi
if [ -n "${OWN_SPARE_OPTIONS:-}" ]; then
  layout_vars+=("SPARES_OPTIONS=$OWN_SPARE_OPTIONS")
fi
if [ -n "${OWN_SPARE_PLAN:-}" ]; then
  layout_vars+=("SPARES_PLAN=$OWN_SPARE_PLAN")
fi
scan_vars=()
if [ -n "${OWN_USED_SPARE_FLOPS:-}" ]; then
  layout_vars+=("USED_SPARE_FLOPS=$OWN_USED_SPARE_FLOPS")
  scan_vars+=("USED_SPARE_FLOPS=$OWN_USED_SPARE_FLOPS")
fi
if [ -n "${OWN_ECO_LIMIT_PCT:-}" ]; then
  layout_vars+=("ECO_LIMIT_PCT=$OWN_ECO_LIMIT_PCT")
fi
passed=0
failed=0
failures=()
skipped=()

# A passing check shows every line with a figure, a verdict or a heading, so
# that none is cut from the summary. Make runs silent, so its recipes stay out
# of the log.
run_make=(make --no-print-directory --silent)
check() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    grep -E '[0-9]|pass|PASS|:$' $out/$name.log | sed 's/^/   | /'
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
check floorplan "${run_make[@]}" check-floorplan-final "${layout_vars[@]}"
check floorplan-bad-input "${run_make[@]}" $floorplan_test "${layout_vars[@]}"
check clock-tree "${run_make[@]}" check-clock-tree "${layout_vars[@]}"
check clock-tree-bad-input "${run_make[@]}" test-clock-tree-check "${layout_vars[@]}"
check tm2-spacing "${run_make[@]}" check-tm2-spacing "${layout_vars[@]}"
check tm2-spacing-bad-input "${run_make[@]}" test-tm2-spacing-check "${layout_vars[@]}"
check scan-shift "${run_make[@]}" check-scan SCAN_NETLIST=$final.v SCAN_OUT=$scan_out "${scan_vars[@]}"
check scan-shift-bad-input "${run_make[@]}" test-scan-check SCAN_NETLIST=$final.v SCAN_OUT=$scan_out "${scan_vars[@]}"
if [ -n "${OWN_SOURCE:-}" ]; then
  check reset-xcheck "${run_make[@]}" xcheck BENCH_ROOT=$OWN_SOURCE BENCH_OUT=$out/bench
else
  check reset-xcheck "${run_make[@]}" xcheck
fi
# Spare cells and spare flops, in the layouts that hold them
if [ -n "${OWN_SPARES:-}" ]; then
  check spares "${run_make[@]}" check-spares "${layout_vars[@]}"
  check spares-bad-input "${run_make[@]}" test-spares-check "${layout_vars[@]}"
  check scan-spares-bad-input "${run_make[@]}" test-scan-spares SCAN_NETLIST=$final.v "${scan_vars[@]}"
fi
# Spare flops that a metal fix has connected, against its list
if [ -n "${OWN_USED_SPARE_FLOPS:-}" ]; then
  check used-spare-flops-bad-input "${run_make[@]}" test-used-spare-flops "${layout_vars[@]}" SCAN_NETLIST=$final.v
fi

# A revision's own further checks
for pair in ${OWN_EXTRA_CHECKS:-}; do
  check "${pair%%:*}" "${run_make[@]}" "${pair#*:}"
done

# Changes against the start, in the layouts that an ECO made. A layout built
# from its netlist has no start, so the check is named as skipped.
if [ -n "${OWN_ECO_START:-}" ]; then
  check eco-change "${run_make[@]}" check-eco-change "${layout_vars[@]}" ECO_START=$OWN_ECO_START
  check eco-change-bad-input "${run_make[@]}" test-eco-change-check "${layout_vars[@]}" ECO_START=$OWN_ECO_START
else
  echo "== eco-change: skipped, $layout is not an ECO's layout and has no start to compare with"
  skipped+=(eco-change eco-change-bad-input)
fi

echo
[ $failed -gt 0 ] && echo "failed: ${failures[*]}"
if [ ${#skipped[@]} -gt 0 ]; then
  echo "skipped, no ECO start: ${skipped[*]}"
  echo "$passed passed, $failed failed, ${#skipped[@]} skipped"
else
  echo "$passed passed, $failed failed"
fi
[ $failed -eq 0 ]
