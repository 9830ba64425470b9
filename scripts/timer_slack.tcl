# Endpoint slack in the router, with both corners in one session as the timing ECO has them

source flow/lib/setup.tcl

set ::clock_tree_built 1
read_db $::env(TIMING_ODB)
read_constraints
read_spef -corner slow $::env(TIMING_SPEF_SLOW)
read_spef -corner fast $::env(TIMING_SPEF_FAST)
if {[info exists ::env(TIMING_SETTINGS)] && $::env(TIMING_SETTINGS) ne ""} {
  source $::env(TIMING_SETTINGS)
}

# Worst path of each endpoint: setup at the slow corner, hold at the fast one
set out [open $::env(TIMING_OUT) w]
foreach {check side corner} {setup max slow hold min fast} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000] {
    set pin [get_full_name [$end pin]]
    set slack [expr {1e9 * [$end slack]}]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 1]} {
      dict set worst $pin [list [$end check_role] $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  dict for {pin found} $worst {
    lassign $found role slack start
    puts $out [join [list $check $role [format %.6f $slack] $pin $start] \t]
  }
}
puts $out end
close $out
