#!/bin/sh
# The chain trace must pass two more tied spare flops off the chains, and
# reject a spare flop stitched into a chain, one with its clock on core_clk,
# and two tied flops that are not named as spares. Arguments: the used
# spare flops of the netlist (--used-spare-flops FILE) if it has any,
# netlist, Liberty files.
set -u
used=
if [ "$1" = --used-spare-flops ]; then
  used="--used-spare-flops $2"
  shift 2
fi
netlist=$1
shift
liberty="$*"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# run_case VARIANT EXPECTED_STATUS EXPECTED_LINE_PATTERN
run_case() {
  tests/scan/add_spare_flops.sh "$netlist" "$work/$1.v" "$1" || { status=1; return; }
  python3 scripts/scan_chains.py "$work/$1.v" --liberty $liberty $used --plusargs "$work/$1.args" > "$work/$1.log" 2>&1
  result=$?
  echo "$1:"
  grep -E '^(BROKEN|[0-9]+ of)' "$work/$1.log"
  if [ $result -ne $2 ]; then
    echo "FAIL: the trace ended with status $result on the $1 netlist, not $2"
    status=1
  elif ! grep -qE -- "$3" "$work/$1.log"; then
    echo "FAIL: the trace did not report '$3'"
    status=1
  fi
}

run_case tied 0 "^([0-9]+) of \\1 (unused )?spare flops \\(spare_\\*\\) off the chains"
run_case chained 1 "^BROKEN: spare flop spare_test_sdfrbpq_1_1 is on chain"
run_case untied 1 "^BROKEN: spare flop spare_test_sdfrbpq_1_0 has CLK on no tie cell"
run_case plain 1 "^BROKEN: 2 registers on no chain, first extra_test_sdfrbpq_1_0"

[ $status -eq 0 ] && echo "PASS: the tied spares passed, the chained, untied and unnamed ones were rejected"
exit $status
