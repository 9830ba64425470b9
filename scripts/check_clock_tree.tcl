# Insertion delay and skew of the clocks at every register and SRAM clock pin

# Arrival of the clock's rising edge at each register clock pin (SRAMs
# included), late or early. Behind an inverter the edge arrives as a fall.
proc clock_sink_arrivals {clock {path max}} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set rise [get_property $pin arrival_${path}_rise]
    set fall [get_property $pin arrival_${path}_fall]
    lappend arrivals [list [get_full_name $pin] [expr {min($rise, $fall)}]]
  }
  return [lsort -real -index 1 $arrivals]
}

# One line a clock: sinks, latest and earliest late arrival, skew among the
# late arrivals, and the early arrivals. Returns {latency skew} of each clock.
proc report_clock_sinks {file} {
  set report [open $file w]
  set figures {}
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    set late [clock_sink_arrivals $clock max]
    set early [clock_sink_arrivals $clock min]
    if {$late eq {}} {
      error "clock $clock reaches no register"
    }
    set latency [lindex $late end 1]
    set skew [expr {$latency - [lindex $late 0 1]}]
    puts $report [format "%s: %d sinks, late arrival %.3f to %.3f ns (skew %.3f), early %.3f to %.3f ns" \
      $clock [llength $late] [lindex $late 0 1] $latency $skew [lindex $early 0 1] [lindex $early end 1]]
    puts $report "  earliest [lindex $late 0 0], latest [lindex $late end 0]"
    lappend figures $clock [list $latency $skew]
  }
  close $report
  return $figures
}

# On its own, in OpenROAD: one corner of a routed DEF, extracted afresh, held
# to the limits of the design's settings.
#   CLOCK_CHECK_DEF=final.def CLOCK_CHECK_CORNER=slow|fast FLOW_DESIGN=rdm \
#   openroad -no_init -exit scripts/check_clock_tree.tcl
if {[info exists ::env(CLOCK_CHECK_DEF)]} {
  set design $::env(FLOW_DESIGN)
  set corner $::env(CLOCK_CHECK_CORNER)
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
  read_def $::env(CLOCK_CHECK_DEF)
  set ::clock_tree_built 1
  read_sdc constraints/$design.sdc
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # Timing sees the extracted wires only once they are read back
  set stem [file rootname $::env(CLOCK_CHECK_DEF)]
  write_spef ${stem}_$corner.spef
  read_spef ${stem}_$corner.spef

  set file ${stem}_clock_$corner.rpt
  set failures 0
  dict for {clock figures} [report_clock_sinks $file] {
    lassign $figures latency skew
    set verdict pass
    if {$clock eq "core_clk" && ($latency > $clock_latency_limit || $skew > $clock_skew_limit)} {
      set verdict FAIL
      incr failures
    }
    puts [format "%s %s at %s: insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
      $verdict $clock $corner $latency $clock_latency_limit $skew $clock_skew_limit]
  }
  exit [expr {$failures > 0}]
}
