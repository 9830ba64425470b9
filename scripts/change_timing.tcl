# Setup at the slow corner and hold at the fast corner on the pins that a
# metal change touches (one a line in the file CHANGE_PINS), on a layout's
# own extraction and with the corrected timer, as the round's gate times the
# whole layout. The mode comes from SIGNOFF_MODE, as in the constraints. A
# pin that is not in the layout, or that no path reaches, is reported so.

source flow/lib/setup.tcl
source flow/rdm_revb/setup.tcl

set ::clock_tree_built 1
set layout $::env(CHECK_LAYOUT)
read_db $layout.odb
read_constraints
read_spef -corner slow ${layout}_rc_slow.spef
read_spef -corner fast ${layout}_rc_fast.spef
source flow/rdm_uci/timer.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set report [open $::env(CHANGE_REPORT) w]
puts $report [format "%-5s %-44s %10s %10s  %s" mode pin "setup" "hold" "worst setup start"]
set pin_list [open $::env(CHANGE_PINS)]
set names [split [string trim [read $pin_list]]]
close $pin_list
foreach name $names {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    puts $report [format "%-5s %-44s %10s %10s" $mode $name "no pin" "no pin"]
    continue
  }
  set setup [lindex [find_timing_paths -to $pins -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -to $pins -path_delay min -scenes fast -sort_by_slack -group_path_count 1] 0]
  set setup_text [expr {$setup eq "" ? "no path" : [format "%+.3f" [expr {1e9 * [$setup slack]}]]}]
  set hold_text [expr {$hold eq "" ? "no path" : [format "%+.3f" [expr {1e9 * [$hold slack]}]]}]
  set start [expr {$setup eq "" ? "" : [get_full_name [get_property $setup startpoint]]}]
  puts $report [format "%-5s %-44s %10s %10s  %s" $mode $name $setup_text $hold_text $start]
}
close $report
puts [exec cat $::env(CHANGE_REPORT)]
