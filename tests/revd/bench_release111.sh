#!/bin/sh
# Release 1.12's new tests must fail on release 1.11's RTL: the six eight-user
# subframes of blocks of two and four rows at the end of the workload run miss
# the 2,600-cycle bound, and the errors run loses a subframe that follows one
# abandoned while its combined block is read back. $1 is that RTL with
# revision D's testbench, $2 a build folder.
set -u
copy=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out"
if ! (cd "$copy" && verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module rdm_tb \
    -Mdir "$out/obj" -o rdm_tb -f tests/rdm_tb.f) > "$out/build.log" 2>&1; then
  tail -5 "$out/build.log"
  echo "FAIL: the bench of $copy did not build"
  exit 1
fi
failures=0

# Eight-user subframes
log="$out/workload.log"
(cd "$copy" && "$out/obj/rdm_tb" +test=workload +period_ns=8.695) > "$log" 2>&1
if grep -q '^BENCH PASS$' "$log"; then
  echo "FAIL: the workload run passed on release 1.11's RTL"
  failures=$((failures + 1))
fi
for subframe in 24 25 26 27 28 29; do
  line=$(grep -m 1 "\] subframe $subframe collected, [0-9]* cycles after its last beat$" "$log")
  echo "  ${line:-subframe $subframe: no collection line}"
  cycles=$(echo "$line" | sed -n 's/.*collected, \([0-9]*\) cycles after its last beat$/\1/p')
  if [ -z "$cycles" ] || [ "$cycles" -le 2600 ]; then
    echo "FAIL: subframe $subframe of the workload run did not miss the 2,600-cycle bound on release 1.11's RTL"
    failures=$((failures + 1))
  fi
done

# Abandonment during the read-back
log="$out/errors.log"
(cd "$copy" && "$out/obj/rdm_tb" +test=errors +period_ns=8.695) > "$log" 2>&1
if grep -q '^BENCH PASS$' "$log"; then
  echo "FAIL: the errors run passed on release 1.11's RTL"
  failures=$((failures + 1))
fi
lost=0
for sweep in "one combined user" "combined user beside 16QAM"; do
  line=$(grep -m 1 "\] $sweep: collected .* lost, " "$log")
  count=$(echo "$line" | sed -n 's/.* \([0-9]*\) lost, .*/\1/p')
  if [ -z "$count" ]; then
    grep -m 5 ERROR "$log"
    echo "FAIL: the errors run has no summary of the sweep of $sweep"
    failures=$((failures + 1))
  else
    echo "  $sweep: $count lost"
    lost=$((lost + count))
  fi
done
grep -m 3 "never collected after subframe\|wrong words, first beat" "$log" | sed 's/^/  /'
if [ "$lost" -eq 0 ]; then
  echo "FAIL: no subframe was lost after an abandonment on release 1.11's RTL"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "PASS: the eight-user subframes miss the bound and the abandonment sweep loses $lost subframes on release 1.11's RTL"
