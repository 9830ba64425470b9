#!/bin/sh
# Subframes 30 to 34 of the workload run must miss the 2,600-cycle bound on
# release 1.12's RTL: two K = 6,016 blocks beside K = 40 blocks in user,
# descending and shuffled order (30 to 32), and one combined 16QAM block of
# K = 1,024 or 1,184 beside a full ACK vector (33 and 34). $1 is that RTL with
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

log="$out/workload.log"
(cd "$copy" && "$out/obj/rdm_tb" +test=workload +period_ns=8.695) > "$log" 2>&1
if grep -q '^BENCH PASS$' "$log"; then
  echo "FAIL: the workload run passed on release 1.12's RTL"
  failures=$((failures + 1))
elif ! grep -q '^BENCH FAIL$' "$log"; then
  tail -5 "$log"
  echo "FAIL: the workload run ended without a verdict"
  failures=$((failures + 1))
fi

# Each new subframe over the bound
for subframe in 30 31 32 33 34; do
  line=$(grep -m 1 "\] subframe $subframe collected, [0-9]* cycles after its last beat$" "$log")
  echo "  ${line:-subframe $subframe: no collection line}"
  cycles=$(echo "$line" | sed -n 's/.*collected, \([0-9]*\) cycles after its last beat$/\1/p')
  if [ -z "$cycles" ] || [ "$cycles" -le 2600 ]; then
    echo "FAIL: subframe $subframe of the workload run did not miss the 2,600-cycle bound on release 1.12's RTL"
    failures=$((failures + 1))
  fi
done

# No other error, so that the run fails on the bound alone. Subframe 36, of
# the same users as 30 to 32, misses there too.
others=$(grep '^ERROR' "$log" | grep -v '\] subframe 3[0-46] collected [0-9]* cycles after its last beat, over 2600$')
if [ -n "$others" ]; then
  echo "$others" | head -5
  echo "FAIL: the workload run has errors besides the new subframes' misses"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "PASS: subframes 30 to 34 of the workload run miss the 2,600-cycle bound on release 1.12's RTL"
