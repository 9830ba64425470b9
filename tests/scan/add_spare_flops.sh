#!/bin/sh
# Test input: a copy of a stitched netlist with two spare flops of a region
# named test and their tie cell, named as the spares stage names its own. A
# variant breaks them:
#   chained  the second spare stitched into a chain ahead of a register
#   untied   the first spare clocked by core_clk
#   plain    both flops named as ordinary registers
set -u
netlist=$1
out=$2
variant=${3:-tied}
name=spare_test_sdfrbpq_1
[ "$variant" = plain ] && name=extra_test_sdfrbpq_1
clock0=spare_test_tie_0
[ "$variant" = untied ] && clock0=core_clk
scan1=spare_test_tie_0
output1=

# The 5,000th scan input of the netlist goes through the second spare
if [ "$variant" = chained ]; then
  perl -pe 's/\.SCD\(([^()]*)\)/++$n == 5000 ? do { $ENV{TAKEN} = $1; ".SCD(spare_test_chain)" } : $&/ge;
    END { print STDERR $ENV{TAKEN} }' "$netlist" > "$out" 2> "$out.scd"
  scan1=$(cat "$out.scd")
  output1=spare_test_chain
  rm -f "$out.scd"
  [ -n "$scan1" ] || { echo "FAIL: no scan input to take in $netlist"; exit 1; }
else
  cp "$netlist" "$out"
fi

flop() {
  printf ' sg13g2_sdfrbpq_1 %s (.Q(%s),\n    .CLK(%s),\n    .RESET_B(spare_test_tie_0),\n' "$1" "$2" "$3"
  printf '    .SCD(%s),\n    .D(spare_test_tie_0),\n    .SCE(spare_test_tie_0));\n' "$4"
}
grep -v '^endmodule' "$out" > "$out.body"
{
  cat "$out.body"
  echo ' wire spare_test_tie_0;'
  [ -n "$output1" ] && echo " wire $output1;"
  echo ' sg13g2_tielo spare_test_tielo_0 (.L_LO(spare_test_tie_0));'
  flop ${name}_0 "" $clock0 spare_test_tie_0
  flop ${name}_1 "$output1" spare_test_tie_0 "$scan1"
  echo 'endmodule'
} > "$out"
rm -f "$out.body"
