# Setup round on the extracted wires of a routed layout: revision B's after
# its port ECO, and revision C's after its timing ECO (ROUND_START, ROUND_NAME
# and ROUND_STEM name the layout, the messages and the reports)

source flow/lib/setup.tcl
source flow/rdm_revb/setup.tcl

set ::clock_tree_built 1
if {[info exists ::env(ROUND_START)]} {
  set start $::env(ROUND_START)
  set round_name $::env(ROUND_NAME)
  set round_stem $::env(ROUND_STEM)
} else {
  set start $::env(REVB_START)
  set round_name "revision B round"
  set round_stem revb_timing
}
read_db $start.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

read_spef -corner slow ${start}_rc_slow.spef
read_spef -corner fast ${start}_rc_fast.spef
source flow/rdm_uci/timer.tcl

# Ends under the margins, before repair
proc paths_under {side corner margin} {
  find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint
}

proc report_round {file} {
  file delete $file
  report_corners $file
  set report [open $file a]
  foreach {kind side corner margin} [list setup max slow $::round_setup_margin hold min fast $::round_hold_margin] {
    set ends [dict create]
    foreach path [paths_under $side $corner $margin] {
      set end [get_full_name [$path pin]]
      set slack [expr {1e9 * [$path slack]}]
      if {![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 0]} {
        dict set ends $end [list $slack [get_full_name [get_property $path startpoint]]]
      }
    }
    puts $report "\n$kind at $corner under [format %.3f $margin] ns: [dict size $ends] ends"
    dict for {end found} $ends {
      puts $report [format "  %.4f %s <- %s" [lindex $found 0] $end [lindex $found 1]]
    }
  }
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 4 >> $file
}

report_round $flow_out/${round_stem}_before.rpt

# The clock tree with its leaves, the reset and scan enable trees and the
# macros are kept from repair
set kept_nets {}
set kept_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]
      || [regexp {^(clkbuf|rstbuf|scanbuf|eco_clkbuf|eco_rstbuf|eco_scanbuf)} [$inst getName]]} {
    lappend kept_cells [$inst getName]
  }
}
set_dont_touch [get_nets $kept_nets]
set_dont_touch [get_cells $kept_cells]
puts "$round_name: [llength $kept_nets] nets and [llength $kept_cells] cells of trees and macros kept"

# Repair may change only the logic cells of paths under a margin at either
# corner. Every other cell is kept for this stage, so that paths that meet
# the margins stay as routed, and registers keep their clock pins' load.
set open_cells [dict create]
foreach {side margin} [list max $round_setup_margin min $round_hold_margin] {
  foreach corner {slow fast} {
    foreach path [paths_under $side $corner $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          dict set open_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
  }
}
set closed_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  if {[dict exists $open_cells $name] && ![$master isSequential]} {
    continue
  }
  lappend closed_cells $name
}
set_dont_touch [get_cells $closed_cells]
puts "$round_name: [dict size $open_cells] cells on paths under the margins,\
  [llength $closed_cells] others kept for this stage"

# Pin, net, cell and place of every instance, to find what repair changed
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

proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $places
}

remove_fillers
set before [instance_nets]
set start_places [instance_places]
global_route -start_incremental

# No electrical repair: the port ECO's layout meets every slew and
# capacitance limit on sign-off's extraction, and repair_design with the
# flow's margins, which stand for the placement estimate's low capacitance,
# buffered ten nets that meet their limits on these wires.
# A layout's own moves ahead of repair (ROUND_PRE_REPAIR)
if {[info exists ::env(ROUND_PRE_REPAIR)]} {
  source $::env(ROUND_PRE_REPAIR)
}
repair_log repair_timing -setup -setup_margin $round_setup_margin
repair_log repair_timing -hold -hold_margin $round_hold_margin

# Placement: cells that repair left as they were are locked, so that only
# new and resized cells are legalized
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $start_places $name]
      && [lrange [dict get $start_places $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr changed_cells
  }
}
detailed_placement
dict for {name state} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $state 2]
  }
}
unset_dont_touch [get_cells [lmap name $closed_cells {if {[$block findInst $name] ne "NULL"} {set name} else continue}]]
check_placement -verbose

# Only the nets whose pins, cells or places changed are routed again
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
dict for {pin was} $before {
  if {![dict exists $after $pin]} {
    dict set changed [lindex $was 0] 1
  }
}
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "$round_name: $changed_cells cells added, resized or moved, $rerouted nets routed again"
global_route -end_incremental -congestion_iterations $route_congestion_iterations
detailed_route -output_drc $flow_out/${round_stem}_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage final
write_verilog $flow_out/final.v

# The router's own extraction, for the stage's report; the round's gate
# reads the layout's extraction at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_round $flow_out/${round_stem}.rpt
set antennas [check_antennas -report_file $flow_out/${round_stem}_antenna.rpt]
set report [open $flow_out/${round_stem}.rpt a]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report "cells added, resized or moved $changed_cells"
puts $report "nets routed again $rerouted"
close $report
source scripts/check_clock_tree.tcl
report_clock_sinks $flow_out/${round_stem}_clock.rpt
if {$violations > 0 || $antennas > 0} {
  error "the setup round left $violations router violations and $antennas antenna violations"
}
