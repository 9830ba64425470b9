#!/bin/sh
# The workload run's subframes of two users with full ACK and RI vectors and
# of small repeated blocks must miss the 2,600-cycle bound on release 1.9's
# RTL, which starts the data pass only after the last beat. $1 is that RTL
# with revision D's testbench, $2 a build folder.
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
log="$out/workload.log"
(cd "$copy" && "$out/obj/rdm_tb" +test=workload +period_ns=8.695) > "$log" 2>&1
grep -E 'collected [0-9]+ cycles after its last beat, over [0-9]+' "$log" | sed 's/^/  /'
if grep -q '^BENCH PASS$' "$log"; then
  echo "FAIL: the workload run passed on release 1.9's RTL"
  exit 1
fi
for subframe in 8 9 10 11 12 13; do
  cycles=$(sed -n "s/.*subframe $subframe collected \([0-9]*\) cycles after its last beat, over [0-9]*$/\1/p" "$log")
  if [ -z "$cycles" ] || [ "$cycles" -le 2600 ]; then
    grep -m 5 ERROR "$log"
    echo "FAIL: subframe $subframe of the workload run did not miss the 2,600-cycle bound on release 1.9's RTL"
    exit 1
  fi
done
echo "PASS: the six subframes added to the workload run miss the bound on release 1.9's RTL"
