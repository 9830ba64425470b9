# Final database of a layout whose wiring was spliced into its DEF

source flow/lib/setup.tcl

read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# Marks and properties of the session that wrote the DEF
source flow/rdm_spares/marks.tcl
puts "final: [read_marks $::env(FINAL_MARKS)] marks and properties restored"

# The power grid's connections (flow/rdm/pdn.tcl), which a DEF does not
# carry either, so that later stages connect the supply pins of their cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

check_placement -verbose
write_db $flow_out/final.odb
write_verilog $flow_out/final.v
