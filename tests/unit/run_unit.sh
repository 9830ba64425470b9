#!/bin/bash
# Build and run unit tests with Verilator: tests/unit/run_unit.sh [NAME_tb ...]
set -u
cd "$(dirname "$0")/../.."
out=${UNIT_BUILD:-build/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
tests=${*:-$(cd tests/unit && ls *_tb.sv | sed 's/\.sv$//')}
mkdir -p "$out"
failed=0
for test in $tests; do
  dir=$(realpath -m "$out/$test")
  rm -rf "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -j 2 \
      --Mdir "$dir" --top-module "$test" "$PWD/tests/unit/$test.sv" $files \
      tb/models/sg13g2_slgcp_1.v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$dir.build.log" 2>&1; then
    echo "FAIL $test: build, see $dir.build.log"
    failed=1
    continue
  fi
  if "$dir/V$test" > "$dir.log" 2>&1 && grep -q "^PASS $test" "$dir.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test: see $dir.log"
    failed=1
  fi
done
exit $failed
