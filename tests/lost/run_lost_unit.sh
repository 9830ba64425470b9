#!/bin/bash
# Build and run revision C1's unit benches with Verilator:
#   tests/lost/run_lost_unit.sh [--break] [NAME_tb ...]
# LOST_RTL is the C1 copy's rtl/, UNIT_BUILD the build folder.
set -u
cd "$(dirname "$0")/../.."

lost_rtl=${LOST_RTL:-build/revc1/src/rtl}
out=${UNIT_BUILD:-build/revc1/unit_lost}
models=$(dirname "$lost_rtl")/tb/models
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

break_runs=0
if [ "${1:-}" = "--break" ]; then
  break_runs=1
  shift
fi
tests=${*:-$(cd tests/lost && ls *_tb.sv | sed 's/\.sv$//')}

# Sources
files=$(python3 -c "
import json, os, sys
for name in json.load(open('designs/rdm_revc1.json'))['files']:
    print(os.path.join(sys.argv[1], os.path.basename(name)))
" "$lost_rtl") || { echo "FAIL: designs/rdm_revc1.json not read"; exit 1; }
cells="$models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $files $cells; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

mkdir -p "$out"
out=$(realpath "$out")

# Break runs: each line names the case that must fail and the edit of
# rdm_ahb_regs.sv that breaks it
breaks=(
  "lost_on_second_done|s/assign irq_status_set\[8\] = .*;/assign irq_status_set[8] = 1'b0;/"
  "done_during_clear|s/irq_status\[0\] & ~irq_status_clear\[0\];/irq_status[0];/"
  "done_before_clear|s/? hwdata\[8:0\] : 9'd0;/? hwdata[8:0] | {hwdata[0], 8'd0} : 9'd0;/"
  "lost_set_wins|s/assign irq_status_next = .*;/assign irq_status_next = {(irq_status[8] | irq_status_set[8]) \& ~irq_status_clear[8], (irq_status[7:0] \& ~irq_status_clear[7:0]) | irq_status_set[7:0]};/"
  "read_next_state|s/common_word = {23'd0, irq_status_next};/common_word = {23'd0, irq_status[8], irq_status_next[7:0]};/"
  "enable_write_read|s/irq_enable <= write_data\[8:0\];/irq_enable <= {1'b0, write_data[7:0]};/"
  "enable_bypass|s/INDEX_IRQ_ENABLE: write_mask = MASK_IRQ;/INDEX_IRQ_ENABLE: write_mask = MASK_BYTE;/"
  "irq_enable_8|s/irq <= |(irq_status & irq_enable);/irq <= |(irq_status[7:0] \& irq_enable[7:0]);/"
  "core_reset_keeps|s/assign irq_status_next = .*;/assign irq_status_next = ((irq_status \& ~irq_status_clear) | irq_status_set) \& {~core_in_reset, 8'hFF};/"
  "fabric_reset_clears|s/irq_status <= '0;/irq_status <= {irq_status[8], 8'd0};/"
)

build() {
  local test=$1 dir=$2
  shift 2
  rm -rf "$dir"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -j 4 \
    --Mdir "$dir" --top-module "$test" "$PWD/tests/lost/$test.sv" "$@" $cells > "$dir.build.log" 2>&1
}

failed=0
for test in $tests; do
  if [ $break_runs = 0 ]; then
    dir=$out/$test
    if ! build "$test" "$dir" $files; then
      echo "FAIL $test: build, see $dir.build.log"
      failed=1
      continue
    fi
    "$dir/V$test" > "$dir.log" 2>&1
    if grep -q "^PASS $test$" "$dir.log" && ! grep -q "^FAIL" "$dir.log"; then
      echo "PASS $test ($(grep -c "^PASS $test " "$dir.log") cases)"
    else
      echo "FAIL $test: $(grep -m1 '^FAIL' "$dir.log"), see $dir.log"
      failed=1
    fi
    continue
  fi

  for entry in "${breaks[@]}"; do
    name=${entry%%|*}
    edit=${entry#*|}
    dir=$out/$test.$name
    mkdir -p "$dir.rtl"
    broken=$dir.rtl/rdm_ahb_regs.sv
    sed "$edit" "$lost_rtl/rdm_ahb_regs.sv" > "$broken"
    if cmp -s "$broken" "$lost_rtl/rdm_ahb_regs.sv"; then
      echo "FAIL $test $name: the edit did not apply to rdm_ahb_regs.sv"
      failed=1
      continue
    fi
    if ! build "$test" "$dir" $(echo "$files" | sed "s|^.*/rdm_ahb_regs.sv$|$broken|"); then
      echo "FAIL $test $name: build, see $dir.build.log"
      failed=1
      continue
    fi
    "$dir/V$test" > "$dir.log" 2>&1
    if grep -q "^FAIL $test $name:" "$dir.log"; then
      echo "CAUGHT $test $name: $(grep -m1 "^FAIL $test $name:" "$dir.log")"
    elif grep -q "^PASS $test$" "$dir.log"; then
      echo "FAIL $test $name: the run passed, see $dir.log"
      failed=1
    else
      echo "FAIL $test $name: the run failed without a $name line, see $dir.log"
      failed=1
    fi
  done
done
exit $failed
