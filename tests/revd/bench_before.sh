#!/bin/sh
# Revision D's new testbench tests must fail on the C1 RTL, which lacks the
# mends: in the workload run the four subframes sent back to back miss
# the 2,600-cycle bound, and in the resets run the transfers in the first two
# fabric cycles after a reset are lost. $1 is the C1 copy with revision D's
# testbench patch alone, $2 a build folder.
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

# $1 run, $2 text of an expected error, $3 how many such errors at least
expect_failure() {
  log="$out/$1.log"
  (cd "$copy" && "$out/obj/rdm_tb" +test=$1 +period_ns=8.695) > "$log" 2>&1
  found=$(grep -c -- "$2" "$log")
  if grep -q '^BENCH PASS$' "$log"; then
    echo "FAIL: the $1 run passed on the C1 RTL"
    failures=$((failures + 1))
  elif [ "$found" -lt "$3" ]; then
    grep -m 5 ERROR "$log"
    echo "FAIL: the $1 run failed with $found errors '$2', not $3 or more"
    failures=$((failures + 1))
  else
    grep -- "$2" "$log" | sed 's/^/  /'
    echo "PASS: the $1 run fails on the C1 RTL ($found errors '$2')"
  fi
}

expect_failure workload "cycles after its last beat, over 2600" 4
expect_failure resets "after a fabric release" 5

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "PASS: the new tests fail on the C1 RTL"
