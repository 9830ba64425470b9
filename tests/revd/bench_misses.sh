#!/bin/sh
# Revision D's listed misses of the 2,600-cycle bound: the uci_heavy and
# small_blocks runs of its testbench, outside sign-off's twelve. Prints each
# subframe's collection time and passes only if both runs pass, which they
# do not today. $1 is revision D's copy, $2 a build folder.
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
status=0
for run in uci_heavy small_blocks; do
  (cd "$copy" && "$out/obj/rdm_tb" +test=$run +period_ns=8.695) > "$out/$run.log" 2>&1
  grep -E 'collected [0-9]+ cycles after' "$out/$run.log" | sed 's/^/  /'
  if grep -q '^BENCH PASS$' "$out/$run.log"; then
    echo "PASS: $run"
  else
    echo "FAIL: $run ($(grep -c ERROR "$out/$run.log") errors)"
    status=1
  fi
done
exit $status
