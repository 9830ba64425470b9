# Common set-up for every stage: libraries, corners, design, constraints

set design $::env(FLOW_DESIGN)
set flow_out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $flow_out

# A block's settings: the design's own, or those of another implementation
# of it (FLOW_BLOCK)
set flow_block $design
if {[info exists ::env(FLOW_BLOCK)] && $::env(FLOW_BLOCK) ne ""} {
  set flow_block $::env(FLOW_BLOCK)
}
source flow/$flow_block/setup.tcl

set_thread_count $::env(FLOW_THREADS)

# Tool-specific settings, if the make include names any
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macro_cells {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Netlist from synthesis, or the database of an earlier stage
proc read_design {} {
  link_netlist
  read_constraints
}

proc link_netlist {} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::design
}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

source flow/lib/repair_log.tcl

proc load_stage {name} {
  read_db $::flow_out/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::flow_out/$name.odb
  write_def $::flow_out/$name.def
}

# Instances of block cells, matched to their wrapper instance by name
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp "^${wrapper}\[./\]u_mem$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "no single macro under wrapper $wrapper ([llength $found] found)"
  }
  return [lindex $found 0]
}

# Port names by glob patterns, in the database's order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {$names eq {}} {
    error "no port matches $patterns"
  }
  return $names
}

proc report_stage {name} {
  set report $::flow_out/$name.rpt
  report_worst_slack -max -digits 3 > $report
  report_tns -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
  report_design_area >> $report
}

# Setup and hold slack at each corner
proc report_corners {file} {
  set report [open $file a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $report
}

# Macros fixed, inside the core, on the manufacturing grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name {*}$corners
  }
  puts "macros: [expr {[llength $boxes] / 5}] fixed, inside the core and apart"
}
