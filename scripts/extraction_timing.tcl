# Worst paths and core_clk sink arrivals of a routed database on one SPEF, one corner a session

set design $::env(FLOW_DESIGN)
set corner $::env(TIMING_CORNER)
source flow/$design/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cell_view macro_view

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $platform/lib/$cell_view.lib
foreach macro $macro_cells {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}
# Parasitics before the constraints, whose port delays count from the clock arrivals
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

# Branch of a clock pin: the first buffer or inverter of the designed trunk above it
proc branch_of {pin} {
  set net [get_nets -of_objects $pin]
  set walked {}
  while {1} {
    set name [get_full_name $net]
    if {[info exists ::branch($name)]} {
      set found $::branch($name)
      break
    }
    lappend walked $name
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set found port
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^clk(buf|inv)_(sram_\w+|west|east|upper|lower)$} [get_full_name $cell] -> kind region]} {
      set found [expr {$kind eq "inv" ? "${region}_falling" : $region}]
      break
    }
    set inputs [lmap input [get_pins -of_objects $cell -filter "direction==input"] {get_full_name $input}]
    set clock_input [lsearch -inline -regexp $inputs {/(A|CLK)$}]
    set net [get_nets -of_objects [get_pins $clock_input]]
  }
  foreach name $walked {
    set ::branch($name) $found
  }
  return $found
}

set out [open $::env(TIMING_OUT) w]
foreach {kind path} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $path -group_path_count 1 -sort_by_slack] 0]
  puts $out [format "worst %s %.4f %s %s" $kind [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Arrival of the launching edge, late, with the derate that the constraints set
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  puts $out [format "sink %s %s %.4f" [branch_of $pin] [get_full_name $pin] $arrival]
}
close $out
