# Setup and hold of the paths through some ports, on a routed DEF and a SPEF
# from sign-off's extraction, one corner a session:
#   PATHS_DEF=final.def PATHS_SPEF=slow.spef PATHS_CORNER=slow|fast PATHS_PORTS='dec_*' \
#   PATHS_REPORT=out.rpt DEC_PORT_NS=4.3 FLOW_DESIGN=rdm openroad -no_init -exit scripts/report_port_paths.tcl

set design $::env(FLOW_DESIGN)
set corner $::env(PATHS_CORNER)
source flow/$design/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cell_view macro_view

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/$cell_view.lib
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
read_spef $::env(PATHS_SPEF)

set ports [get_ports $::env(PATHS_PORTS)]
set report $::env(PATHS_REPORT)
set file [open $report w]
puts $file "[llength $ports] ports $::env(PATHS_PORTS), $corner corner, [file tail $::env(PATHS_SPEF)]"
foreach {kind path} {setup max hold min} {
  set slacks {}
  foreach port $ports {
    set worst [get_property [find_timing_paths -through $port -path_delay $path] slack]
    if {$worst ne ""} {
      lappend slacks [list [get_full_name $port] $worst]
    }
  }
  set slacks [lsort -real -index 1 $slacks]
  set failing [llength [lsearch -all -inline -regexp $slacks { -}]]
  puts $file [format "%s: worst %.3f ns at %s, best %.3f ns, %d of %d ports under 0" $kind \
    [lindex $slacks 0 1] [lindex $slacks 0 0] [lindex $slacks end 1] $failing [llength $slacks]]
}
close $file
report_checks -path_delay max -through $ports -group_path_count 5 -format end >> $report
report_checks -path_delay min -through $ports -group_path_count 5 -format end >> $report
report_checks -path_delay max -through $ports -fields {slew cap} -digits 3 >> $report
