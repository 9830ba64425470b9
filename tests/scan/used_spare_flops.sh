#!/bin/sh
# The scan check must pass two spare flops threaded into two chains, one
# ahead of a fabric register and one ahead of a core register, when the used
# list names them, and shift through both chains at their new lengths; the
# same shift held to the old lengths must fail on exactly those two chains.
# The chain trace must reject a threaded spare flop that the list does not
# name, a listed one with its scan enable on its tie, and a listed one still
# on its ties. Arguments: [--used-spare-flops FILE] netlist, Liberty files.
set -u
used=
if [ "$1" = --used-spare-flops ]; then
  used=$2
  shift 2
fi
netlist=$1
shift
liberty="$*"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

if [ -n "$used" ]; then
  cp "$used" "$work/used.txt" || exit 1
else
  : > "$work/used.txt"
fi

fabric='^u_ahb_regs\..*\$_DFF_PP0_$'
core='^u_ctrl\..*\$_DFF_PP0_$'
threaded=$(python3 tests/scan/thread_spare_flop.py "$netlist" "$work/threaded.v" --skip "$work/used.txt" \
  --before "$fabric" --before "$core") || { echo "FAIL: could not thread two spare flops into $netlist"; exit 1; }
python3 tests/scan/thread_spare_flop.py "$netlist" "$work/no_scan_enable.v" --skip "$work/used.txt" \
  --before "$fabric" --tied SCE > /dev/null || exit 1
echo "$threaded" | sed 's/ / threaded ahead of /'
spares=$(echo "$threaded" | cut -d' ' -f1)
first=$(echo "$spares" | head -1)
{ cat "$work/used.txt"; printf '\n%s\n' $spares; } > "$work/listed.txt"
{ cat "$work/used.txt"; printf '\n%s\n' "$first"; } > "$work/listed_first.txt"

# Both chains one register longer, and the shift through them
python3 scripts/scan_chains.py "$netlist" --liberty $liberty --used-spare-flops "$work/used.txt" \
  --plusargs "$work/before.args" > "$work/before.log" 2>&1
make --no-print-directory check-scan SCAN_NETLIST="$work/threaded.v" SCAN_OUT="$work/shift" \
  USED_SPARE_FLOPS="$work/listed.txt" > "$work/listed.log" 2>&1
result=$?
echo "listed:"
grep -E '^([0-9]+ of|BROKEN|SCAN)' "$work/listed.log"
longer=$(cat "$work/before.args" "$work/shift/chains.args" | awk -F= '
  { if ($1 in length_of) { if ($2 == length_of[$1] + 1) grown++; else if ($2 != length_of[$1]) other++ }
    else length_of[$1] = $2 }
  END { print grown + 0, other + 0 }')
if [ $result -ne 0 ] || [ "$longer" != "2 0" ]; then
  echo "FAIL: the check did not pass the listed spare flops, or the chains did not grow by one each ($longer)"
  status=1
else
  echo "two chains one register longer: $(diff "$work/before.args" "$work/shift/chains.args" | grep '^>' | tr '\n' ' ')"
fi

# The same shift held to the lengths before the spares were threaded
"$work/shift/obj/rdm_scan_tb" +verilator+rand+reset+2 +verilator+seed+1 $(cat "$work/before.args") \
  > "$work/old_lengths.log" 2>&1
echo "old lengths:"
grep -E '^(chain [0-9]+: FAIL|SCAN)' "$work/old_lengths.log"
if [ "$(grep -c '^chain [0-9]*: FAIL, the pattern comes out after' "$work/old_lengths.log")" -ne 2 ] \
    || ! grep -q '^SCAN FAIL: 2 failures' "$work/old_lengths.log"; then
  echo "FAIL: the shift held to the old lengths did not fail on exactly the two longer chains"
  status=1
fi

# expect_failure LABEL NETLIST LIST MESSAGE
expect_failure() {
  python3 scripts/scan_chains.py "$2" --liberty $liberty --used-spare-flops "$3" \
    --plusargs "$work/$1.args" > "$work/$1.log" 2>&1
  result=$?
  echo "$1:"
  grep '^BROKEN' "$work/$1.log"
  if [ $result -eq 0 ] || ! grep -qF -- "BROKEN: $4" "$work/$1.log"; then
    echo "FAIL: the trace did not reject the $1 netlist with '$4'"
    status=1
  fi
}

expect_failure unlisted "$work/threaded.v" "$work/used.txt" "spare flop $first is on chain"
expect_failure no_scan_enable "$work/no_scan_enable.v" "$work/listed_first.txt" "used spare flop $first has SCE on a tie cell"
expect_failure on_ties "$netlist" "$work/listed_first.txt" "used spare flop $first is on no chain"

[ $status -eq 0 ] && echo "PASS: the listed spare flops shifted on their longer chains, the unlisted, half-connected and unconnected ones were rejected"
exit $status
