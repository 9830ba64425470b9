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
