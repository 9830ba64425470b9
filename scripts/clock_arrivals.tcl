# Clock arrivals of a routed layout at one corner on its extraction: mean,
# earliest and latest register arrival of each clock, and the mean of each
# core_clk region. With ARRIVAL_IDEAL=1 the constraints are read without the
# ports' driving cells, so that the clock starts at an ideal edge on its pin
# as in the timing models.
#   ARRIVAL_ODB=final.odb ARRIVAL_SPEF=final_rc_slow.spef ARRIVAL_CORNER=slow|fast

set corner $::env(ARRIVAL_CORNER)
source flow/rdm/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cell_view macro_view
read_liberty $platform/lib/$cell_view.lib
foreach macro $macro_cells {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}
read_db $::env(ARRIVAL_ODB)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
set title "with driving cells"
if {[info exists ::env(ARRIVAL_IDEAL)] && $::env(ARRIVAL_IDEAL)} {
  set handle [open constraints/rdm.sdc]
  set text [read $handle]
  close $handle
  if {[regsub -line -all {^set_driving_cell .*$} $text {} text] == 0} {
    error "no driving cell in constraints/rdm.sdc"
  }
  set sdc [file rootname $::env(ARRIVAL_ODB)]_ideal_edge.sdc
  set handle [open $sdc w]
  puts $handle $text
  close $handle
  read_sdc $sdc
  set title "ideal edge"
} else {
  read_sdc constraints/rdm.sdc
}
source flow/lib/clock_balance.tcl

proc arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc report_arrivals {title} {
  foreach clock {core_clk fab_clk} {
    set values [lsort -real [lmap pin [all_registers -clock $clock -clock_pins] {arrival $pin}]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "%s %s %s: %d sinks, mean %.3f ns, earliest %.3f, latest %.3f ns" $::corner $title $clock \
      [llength $values] [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
  }
  set means [region_means [region_sinks [clock_regions]]]
  set line {}
  dict for {region mean} $means {
    lappend line [format "%s %.3f" $region $mean]
  }
  set values [dict values $means]
  puts [format "%s %s core_clk regions: %s (spread %.3f ns)" $::corner $title [join $line ", "] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

report_arrivals $title
