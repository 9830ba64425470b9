#!/bin/bash
# Build and run the power copy's unit benches with Verilator:
#   tests/power/run_power_unit.sh [--break] [NAME_tb ...]
# POWER_RTL is the power copy's rtl/, ID_RTL the ID copy's, UNIT_BUILD the build folder.
set -u
cd "$(dirname "$0")/../.."

power_rtl=${POWER_RTL:-build/power/src/rtl}
id_rtl=${ID_RTL:-build/id/src/rtl}
out=${UNIT_BUILD:-build/power/unit_power}
seeds=${SEEDS:-1 2 3}
models=$(dirname "$power_rtl")/tb/models
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

break_runs=0
if [ "${1:-}" = "--break" ]; then
  break_runs=1
  shift
fi
tests=${*:-$(cd tests/power && ls *_tb.sv | sed 's/\.sv$//')}

# Sources
# The RTL list is the power copy's design description, read from POWER_RTL.
files=$(python3 -c "
import json, os, sys
for name in json.load(open('designs/rdm_power.json'))['files']:
    print(os.path.join(sys.argv[1], os.path.basename(name)))
" "$power_rtl") || { echo "FAIL: designs/rdm_power.json not read"; exit 1; }
cells="$models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $files $cells; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

mkdir -p "$out"
out=$(realpath "$out")

# The ID copy with every module renamed NAME_id, so that a bench can run it
# beside the power copy
id_files=$(python3 -c "
import json, os, sys
for name in json.load(open('designs/rdm_id.json'))['files']:
    print(os.path.join(sys.argv[1], os.path.basename(name)))
" "$id_rtl") || { echo "FAIL: designs/rdm_id.json not read"; exit 1; }
for file in $id_files; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
rm -rf "$out/id_rtl"
mkdir -p "$out/id_rtl"
id_modules=$(cat $id_files | sed -nE 's/^\s*module\s+(rdm(_[a-z0-9_]+)?)\b.*/\1/p' | sort -u)
rename=$(for module in $id_modules; do printf 's/\\b%s\\b/%s_id/g;' "$module" "$module"; done)
id_renamed=
for file in $id_files; do
  sed -E "$rename" "$file" > "$out/id_rtl/$(basename "$file" .sv)_id.sv"
  id_renamed="$id_renamed $out/id_rtl/$(basename "$file" .sv)_id.sv"
done

# A bench that instantiates a released unit bench takes it from the power copy
released() {
  local test=$1 bench
  for bench in $(grep -oE '^ *rdm_[a-z0-9_]+_tb\b' "tests/power/$test.sv" | sort -u); do
    echo "$(dirname "$power_rtl")/tests/unit/$bench.sv"
  done
}

build() {
  local test=$1 dir=$2 define=$3 benches
  rm -rf "$dir"
  benches=$(released "$test")
  for file in $benches; do
    if [ ! -f "$file" ]; then
      echo "FAIL $test: $file is missing" > "$dir.build.log"
      return 1
    fi
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL $define -j 4 \
    --Mdir "$dir" --top-module "$test" "$PWD/tests/power/$test.sv" $benches $files $id_renamed $cells \
    > "$dir.build.log" 2>&1
}

# Registers start random, from the run's seed, except under a released
# bench, which expects them at zero as its own runner leaves them
run() {
  local test=$1 dir=$2 seed=$3 log=$4 start=+verilator+rand+reset+2
  if [ -n "$(released "$test")" ]; then
    start=+verilator+rand+reset+0
  fi
  "$dir/V$test" +seed="$seed" +verilator+seed+"$seed" $start > "$log" 2>&1
}

failed=0
for test in $tests; do
  dir=$out/$test
  if [ $break_runs = 0 ]; then
    if ! build "$test" "$dir" ""; then
      echo "FAIL $test: build, see $dir.build.log"
      failed=1
      continue
    fi
    for seed in $seeds; do
      log=$dir.seed$seed.log
      start=$SECONDS
      if run "$test" "$dir" "$seed" "$log" && grep -q "^PASS $test" "$log" && ! grep -q "^FAIL" "$log"; then
        echo "PASS $test seed $seed ($((SECONDS - start)) s)"
      else
        echo "FAIL $test seed $seed: see $log"
        failed=1
      fi
    done
    continue
  fi

  # Break runs: each BREAK_NAME define injects one violation, and the run
  # must fail with its check's own line
  for define in $(grep -oE 'BREAK_[A-Z0-9_]+' "tests/power/$test.sv" | sort -u); do
    name=$(echo "${define#BREAK_}" | tr 'A-Z' 'a-z')
    dir=$out/$test.$name
    seed=${seeds%% *}
    if ! build "$test" "$dir" "-D$define"; then
      echo "FAIL $test $define: build, see $dir.build.log"
      failed=1
      continue
    fi
    if run "$test" "$dir" "$seed" "$dir.log"; then
      echo "FAIL $test $define: the run passed, see $dir.log"
      failed=1
    elif grep -q "^FAIL $test $name:" "$dir.log"; then
      echo "CAUGHT $test $define: $(grep -m1 "^FAIL $test $name:" "$dir.log")"
    else
      echo "FAIL $test $define: the run failed without a $name line, see $dir.log"
      failed=1
    fi
  done
done
exit $failed
