# Placement of rdm: global placement, scan chains, repair, legal placement

source flow/lib/setup.tcl
load_stage 2_pdn

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -density $place_density

source flow/lib/scan_stitch.tcl

# Every endpoint is constrained once the scan inputs are connected
check_setup -verbose

# Tie cells beside their loads. Registers without a reset tie their RESET_B high, and one
# tie cell for thousands of them left a slow constant net that sign-off counts against
# the slew limit.
repair_tie_fanout -separation 1

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design -cap_margin $repair_cap_margin -slew_margin $repair_slew_margin
detailed_placement

# Timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_macros

# Checks and results
estimate_parasitics -placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_stage 3_place

save_stage 3_place
write_verilog $flow_out/3_place.v
