#!/bin/sh
# The field bench must fail on a copy of the RTL whose descrambler inverts
# the first of its four scrambling bits. Argument: the patched copy to start
# from (build/id/src or build/power/src). FIELD_MAKE may name the make to call.
set -u
source=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp -r "$source/rtl" "$source/tb" "$source/tests" "$work/"
touch "$work/applied"
line='assign scramble        = x1_now[3:0] ^ x2_now[3:0];'
if ! grep -qF "$line" "$work/rtl/rdm_descrambler.sv"; then
  echo "FAIL: no scrambling assignment to change in $source/rtl/rdm_descrambler.sv"
  exit 1
fi
sed -i "s/x1_now\[3:0\] ^ x2_now\[3:0\];/x1_now[3:0] ^ x2_now[3:0] ^ 4'b0001;/" "$work/rtl/rdm_descrambler.sv"

${FIELD_MAKE:-make} --no-print-directory field-bench FIELD_SRC="$work" FIELD_OUT="$work/out" > "$work/make.log" 2>&1
status=$?
grep -E '^(ERROR|FIELD)' "$work/out/rtl/run.log" 2>/dev/null | head -8
if [ $status -ne 0 ] && grep -q '^FIELD FAIL$' "$work/out/rtl/run.log" 2>/dev/null; then
  echo "PASS: the field bench rejects the broken descrambler"
  exit 0
fi
tail -5 "$work/make.log"
echo "FAIL: the field bench did not reject the broken descrambler"
exit 1
