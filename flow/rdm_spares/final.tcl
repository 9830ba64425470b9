# Final database of a layout whose wiring was spliced into its DEF

source flow/lib/setup.tcl

read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# Spares and their tie cells and nets are kept from any later repair or sweep
set kept 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $kept spare and tie cells kept"

check_placement -verbose
write_db $flow_out/final.odb
write_verilog $flow_out/final.v
