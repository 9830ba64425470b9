# Timing ECO of rdm on the routed database (7_eco), on its extracted parasitics
#
# The router's own timing of the clock branches differs from sign-off's by up to 0.17 ns
# at the fast corner, and long nets read slower in the extraction than in the router's
# timing. This stage reads the extraction of the routed layout at both corners, repairs
# setup and hold with small margins, and reroutes only the nets that changed.

source flow/lib/setup.tcl

set ::clock_tree_built 1
load_stage 6_route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Parasitics of this layout
read_spef -corner slow $flow_out/6_route_rc_slow.spef
read_spef -corner fast $flow_out/6_route_rc_fast.spef
if {[info exists eco_timer]} {
  source $eco_timer
}
file delete $flow_out/7_eco_before.rpt
report_corners $flow_out/7_eco_before.rpt

# Changed nets are found by comparing the nets, cell and place of every instance
# before and after, so that resized and moved cells are rerouted too
proc instance_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set where "[[$inst getMaster] getName] [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$inst getName]/[[$iterm getMTerm] getName] [list [$net getName] $where]
      }
    }
  }
  return $nets
}

remove_fillers
set before [instance_nets]
global_route -start_incremental

# The regions' balance trimmed on the extracted wires
source flow/lib/clock_balance.tcl
trim_regions [clock_regions] $clock_delay_cell $clock_delay_step
trim_groups $clock_pad_cell $clock_pad_step

# Slew on the extracted wires: long reset nets can pass the placement
# estimate's margin and still miss the limit once routed
repair_log repair_design -cap_margin $repair_cap_margin -slew_margin $repair_slew_margin
repair_log repair_timing -setup -setup_margin $eco_setup_margin

# Cells whose paths keep slack beyond the margin are taken down in size, where a
# setting asks for it, to give back the area that the repairs spent
if {[info exists eco_recover_percent]} {
  repair_log repair_timing -recover_power $eco_recover_percent -setup_margin $eco_setup_margin

  # A driver sized down can drop below its load, which only the scaled
  # capacitance of the slow extraction shows
  repair_log repair_design -cap_margin $repair_cap_margin -slew_margin $repair_slew_margin
}
repair_log repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
set after [instance_nets]

set changed [dict create]
dict for {pin now} $after {
  if {![dict exists $before $pin] || [dict get $before $pin] ne $now} {
    dict set changed [lindex $now 0] 1
    if {[dict exists $before $pin]} {
      dict set changed [lindex [dict get $before $pin] 0] 1
    }
  }
}
set block [ord::get_db_block]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "timing ECO: [dict size $changed] nets rerouted"
global_route -end_incremental
detailed_route -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 7_eco
file copy -force $flow_out/7_eco.odb $flow_out/final.odb
file copy -force $flow_out/7_eco.def $flow_out/final.def
write_verilog $flow_out/final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 7_eco
report_corners $flow_out/7_eco.rpt
set antennas [check_antennas -report_file $flow_out/7_eco_antenna.rpt]
set report [open $flow_out/7_eco.rpt a]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report "nets rerouted [dict size $changed]"
close $report
if {$violations > 0 || $antennas > 0} {
  error "the timing ECO left $violations router violations and $antennas antenna violations"
}
