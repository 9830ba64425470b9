# Timing ECO after the functional ECO, on the extracted wires of its routed layout

source flow/lib/setup.tcl

set ::clock_tree_built 1
load_stage 1_route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Settings of the ECO
# With timer.tcl the router reads sign-off's slack within 12 ps on the same
# wires (run r17), but the detailed route of the changed nets moved
# sign-off's slack by up to 0.06 ns against the ECO's own reading, so setup
# keeps 0.66 ns in hand for the 0.6 ns aim. Hold keeps the release's margin.
set uci_setup_margin 0.66
set uci_hold_margin 0.05

read_spef -corner slow $flow_out/1_route_rc_slow.spef
read_spef -corner fast $flow_out/1_route_rc_fast.spef
if {[file exists flow/rdm_uci/timer.tcl]} {
  source flow/rdm_uci/timer.tcl
}
file delete $flow_out/2_timing_before.rpt
report_corners $flow_out/2_timing_before.rpt

# Changed nets are found by comparing the nets, cell and place of every
# instance before and after, as the release's timing ECO does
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

# The clock tree, with its leaves, and the reset and scan enable trees are
# kept from repair
set kept_nets {}
set kept_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [regexp {^(clkbuf|rstbuf|scanbuf|eco_clkbuf|eco_rstbuf|eco_scanbuf)} [$inst getName]]} {
    lappend kept_cells [$inst getName]
  }
}
set_dont_touch [get_nets $kept_nets]
set_dont_touch [get_cells $kept_cells]

# Cells of the released layout are kept from repair too, so that repair
# sizes and buffers only the cells that the functional ECO added
# (for this stage only: the marks are taken off again before the database
# is written, so that revision B's ECO can work on it)
set released_cells {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
    lappend released_cells [$inst getName]
  }
}
set_dont_touch [get_cells $released_cells]

remove_fillers
set before [instance_nets]
global_route -start_incremental
repair_log repair_design -cap_margin $repair_cap_margin -slew_margin $repair_slew_margin
repair_log repair_timing -setup -setup_margin $uci_setup_margin
repair_log repair_timing -hold -hold_margin $uci_hold_margin
detailed_placement
unset_dont_touch [get_cells $released_cells]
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

save_stage 2_timing
file copy -force $flow_out/2_timing.odb $flow_out/final.odb
file copy -force $flow_out/2_timing.def $flow_out/final.def
write_verilog $flow_out/final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 2_timing
report_corners $flow_out/2_timing.rpt
set antennas [check_antennas -report_file $flow_out/2_timing_antenna.rpt]
source scripts/check_clock_tree.tcl
report_clock_sinks $flow_out/2_timing_clock.rpt
set report [open $flow_out/2_timing.rpt a]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report "nets rerouted [dict size $changed]"
close $report
if {$violations > 0 || $antennas > 0} {
  error "the timing ECO left $violations router violations and $antennas antenna violations"
}
