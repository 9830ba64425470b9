#!/bin/sh
# The clock tree check must reject a layout in which one SRAM takes its
# clock straight from the core_clk pin, ahead of the tree.
set -u
def=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -E \
  -e '/^    - core_clk /!s/ \( u_bank_s0\.u_mem A_CLK \)//' \
  -e 's/^(    - core_clk \( PIN core_clk \))/\1 ( u_bank_s0.u_mem A_CLK )/' \
  "$def" > "$work/early.def"
if [ "$(grep -c 'u_bank_s0.u_mem A_CLK' "$work/early.def")" -ne 1 ] \
    || ! grep -q '^    - core_clk ( PIN core_clk ) ( u_bank_s0.u_mem A_CLK )' "$work/early.def"; then
  echo "FAIL: could not move the clock pin of u_bank_s0 in $def"
  exit 1
fi

CLOCK_CHECK_DEF=$work/early.def CLOCK_CHECK_CORNER=slow FLOW_DESIGN=rdm \
  openroad -no_init -exit scripts/check_clock_limits.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^(pass|FAIL) ' "$work/check.log"
grep earliest "$work/early_clock_slow.rpt"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed an SRAM clocked ahead of the tree"
  exit 1
fi
if ! grep -q '^FAIL core_clk at slow' "$work/check.log" || ! grep -q 'earliest u_bank_s0.u_mem/A_CLK' "$work/early_clock_slow.rpt"; then
  tail -5 "$work/check.log"
  echo "FAIL: the check failed for another reason"
  exit 1
fi
echo "PASS: the early SRAM clock was rejected"
