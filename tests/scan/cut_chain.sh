#!/bin/sh
# The scan check must reject a netlist in which one register, halfway along a
# chain, has lost its scan input, and one in which a register no longer sees
# scan_en. The trace cannot see the second fault, so only the shift finds it.
set -u
netlist=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# run_case NAME PIN REPLACEMENT BROKEN_CHAINS
# The 5000th such pin changes, or the next one whose register's D and SCD
# differ: where the stitch follows a shift register (SCD the same net as D),
# a register without scan_en still shifts the pattern, and nothing is broken.
run_case() {
  python3 - "$netlist" "$2" "$3" > "$work/$1.v" <<'PYTHON'
import re, sys
netlist, pin, net = sys.argv[1:]
text = open(netlist).read()
statements = text.split(";")
count = 0
for index, statement in enumerate(statements):
    found = re.search(r"\." + pin + r"\([^)]*\)", statement)
    if not found:
        continue
    count += 1
    if count < 5000:
        continue
    d = re.search(r"\.D\(([^)]*)\)", statement)
    scd = re.search(r"\.SCD\(([^)]*)\)", statement)
    if pin == "SCE" and d and scd and d.group(1).strip() == scd.group(1).strip():
        continue
    statements[index] = statement[:found.start()] + "." + pin + "(" + net + ")" + statement[found.end():]
    break
sys.stdout.write(";".join(statements))
PYTHON
  if [ "$(grep -c "\.$2($3)" "$work/$1.v")" -ne 1 ]; then
    echo "FAIL: could not change a $2 pin in $netlist"
    failed=1
    return
  fi
  make --no-print-directory check-scan SCAN_NETLIST="$work/$1.v" SCAN_OUT="$work/$1" > "$work/$1.log" 2>&1
  status=$?
  echo "$1:"
  grep -E '^(chain [0-9]+: (BROKEN|FAIL)|SCAN)' "$work/$1.log"
  if [ $status -eq 0 ]; then
    echo "FAIL: the check passed the $1 netlist"
    failed=1
  elif [ "$(grep -c '^chain [0-9]*: BROKEN' "$work/$1.log")" -ne "$4" ] \
      || [ "$(grep -c '^chain [0-9]*: FAIL' "$work/$1.log")" -ne 1 ] \
      || ! grep -q '^SCAN FAIL: 1 failures' "$work/$1.log"; then
    tail -5 "$work/$1.log"
    echo "FAIL: the check did not find exactly the one chain of the $1 netlist"
    failed=1
  fi
}

run_case cut_input SCD "" 1
run_case no_scan_enable SCE "1'b0" 0

[ $failed -eq 0 ] && echo "PASS: both broken chains were rejected"
exit $failed
