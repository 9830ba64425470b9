#!/bin/sh
# The changed-register check must pass the fixture as written and reject a
# table that drops a differing register, one that lists a register that does
# not differ (alone or under a pattern), a difference outside the registers
# and a row it cannot read.
set -u
here=$(dirname "$0")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# $1 expected outcome (pass or the text of the expected failure), $2 differences,
# $3 specification, $4 what the case is, further words go to the check
run_case() {
  expected=$1
  differences=$2
  spec=$3
  case_name=$4
  shift 4
  python3 scripts/power_registers.py --differences "$differences" --spec "$spec" "$@" > "$work/check.log" 2>&1
  status=$?
  if [ "$expected" = pass ]; then
    if [ $status -ne 0 ]; then
      cat "$work/check.log"
      echo "FAIL: rejected $case_name"
      failures=$((failures + 1))
    else
      echo "PASS: passed $case_name"
    fi
  elif [ $status -eq 0 ]; then
    echo "FAIL: accepted $case_name"
    failures=$((failures + 1))
  elif ! grep -qF -- "$expected" "$work/check.log"; then
    cat "$work/check.log"
    echo "FAIL: rejected $case_name without '$expected'"
    failures=$((failures + 1))
  else
    echo "PASS: rejected $case_name"
  fi
}

registers="--registers $here/registers.txt"

run_case pass "$here/differences.txt" "$here/spec.rst" "the fixture as written" $registers

# The row of u_bank_s0.wdata_launch taken out
awk '/^   \* - ``u_bank_s0.wdata_launch``/ { skip = 4 } skip > 0 { skip--; next } { print }' \
  "$here/spec.rst" > "$work/dropped.rst"
run_case "differs but is not listed: u_bank_s0.wdata_launch" "$here/differences.txt" "$work/dropped.rst" \
  "a table without a differing register" $registers

# A row for u_bank_s1.addr_launch, which does not differ
awk '{ print } /^     - the macro does not write/ {
  print "   * - ``u_bank_s1.addr_launch``"; print "     - 9"; print "     - with a request"
  print "     - the macro is not enabled" }' "$here/spec.rst" > "$work/added.rst"
run_case "does not differ: u_bank_s1.addr_launch" "$here/differences.txt" "$work/added.rst" \
  "a table with a register that does not differ" $registers

# The pattern u_store*.addr_launch covers u_store2, whose bit no longer differs
grep -v '^u_store2\.' "$here/differences.txt" > "$work/store2_equal.txt"
run_case "does not differ: u_store2.addr_launch" "$work/store2_equal.txt" "$here/spec.rst" \
  "a pattern over a register that does not differ" $registers

# A pattern needs the list of registers
run_case "rows with * need the list of registers" "$here/differences.txt" "$here/spec.rst" \
  "a pattern without the list of registers"

# A macro pin that differs as well
{ cat "$here/differences.txt"; echo "u_bank_s0.u_mem:A_MEN"; } > "$work/pin.txt"
run_case "a point that is no register differs: u_bank_s0.u_mem:A_MEN" "$work/pin.txt" "$here/spec.rst" \
  "a difference at a macro pin" $registers

# Two names in one cell
sed 's/^   \* - ``u_bank_s0.addr_launch``$/   * - ``u_bank_s0.addr_launch``, ``u_bank_s1.addr_launch``/' \
  "$here/spec.rst" > "$work/two.rst"
run_case "first cell is not one register name" "$here/differences.txt" "$work/two.rst" \
  "a row with two names" $registers

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures cases of the changed-register check went wrong"
  exit 1
fi
echo "PASS: the changed-register check passes the fixture and rejects each bad table"
