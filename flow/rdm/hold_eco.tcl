# Hold ECO of rdm on the routed database (7_eco), timed on sign-off's own extraction
#
# The flow's estimate of the clock branches differs from sign-off's extraction by up to
# 0.1 ns at the fast corner, which left a scan hop between two gated branches a few ps
# short of hold. This stage reads sign-off's parasitics of the routed layout, repairs
# hold with a small margin, and reroutes only the nets that changed.

source flow/lib/setup.tcl

set ::clock_tree_built 1
load_stage 6_route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Sign-off's parasitics of this layout
set spef_dir $::env(FLOW_SPEF_DIR)
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
report_corners $flow_out/7_eco_before.rpt

# Changed nets are found by comparing the nets of every instance before and after
proc instance_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  return $nets
}

remove_fillers
set before [instance_nets]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
set after [instance_nets]

set changed [dict create]
dict for {pin net} $after {
  if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
    dict set changed $net 1
    if {[dict exists $before $pin]} {
      dict set changed [dict get $before $pin] 1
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
puts "hold ECO: [dict size $changed] nets rerouted"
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
  error "the hold ECO left $violations router violations and $antennas antenna violations"
}
