# Router timing as sign-off reads it, sourced once the design, constraints and SPEF files are read
# (the ECO stages' hooks time every gate input alone, as sign-off does)

# Port budgets
# The constraints count each port delay from the register whose clock arrival is nearest
# the mean. The ECO session chooses that register once for both corners, before the
# parasitics are read, while sign-off chooses it at each corner on the extracted wires. On
# release 1.1's routed layout the router read input hold at the fast corner up to 0.17 ns
# better than sign-off for it. The router also times an output's reference pin as a
# capture clock, with its early arrival for setup, its late arrival for hold and
# reconvergence credit, where sign-off takes the data path's own side (scan_out[6] read
# 0.17 ns worse than sign-off for it).
#
# The constraints are therefore read again with sign-off's register of the slow corner for
# setup and that of the fast corner for hold. Inputs keep it as their reference pin. Outputs
# are timed from the clock edge less that register's arrival, late for setup and early for
# hold, so output setup at the fast corner and output hold at the slow corner read up to
# the difference of the two corners' latencies better than sign-off. Output budgets stay
# at the arrival measured here: source this file again after the clock tree changes.
set ::port_budget_corners {max slow min fast}

# The rising-edge register nearest the mean clock arrival at the corner, and its latency
# (ns) of each clock edge, early and late. The mean takes every edge-triggered register of
# the clock, those on its falling edge too.
proc reference_register {clock corner} {
  lassign [lmap time [[get_clocks $clock] waveform] {expr {$time * 1e9}}] rise_edge fall_edge
  set pair {(-?[0-9.]+):(-?[0-9.]+)}
  set midways {}
  set upright {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set rising [regexp "\\($clock \\^\\) r $pair f ---:---" $text -> rise_early rise_late]
    set falling [regexp "\\($clock v\\) r ---:--- f $pair" $text -> fall_early fall_late]
    if {$rising} {
      set rise [list [expr {$rise_early - $rise_edge}] [expr {$rise_late - $rise_edge}]]
      lappend midways [expr {([lindex $rise 0] + [lindex $rise 1]) / 2}]
      if {$falling} {
        set fall [list [expr {$fall_early - $fall_edge}] [expr {$fall_late - $fall_edge}]]
        lappend upright [get_full_name $pin] [list rise $rise fall $fall]
      }
    } elseif {[regexp "\\($clock v\\) r $pair" $text -> early late]} {
      lappend midways [expr {($early + $late) / 2 - $fall_edge}]
    }
  }
  if {$upright eq {}} {
    error "timer: no register of $clock has a clock arrival at corner $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$midways] / [llength $midways]}]

  set nearest {}
  foreach {pin latencies} [lsort -stride 2 -index 0 $upright] {
    set offset [expr {abs([tcl::mathop::+ {*}[dict get $latencies rise]] / 2 - $mean)}]
    if {$nearest eq {} || $offset < [lindex $nearest 0]} {
      set nearest [list $offset $pin $latencies]
    }
  }
  puts [format "timer: %s at %s counts from %s (mean %.4f ns)" $clock $corner [lindex $nearest 1] $mean]
  return [lrange $nearest 1 2]
}

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[get_property $clock is_virtual] || ![get_property $clock is_propagated]} {
    continue
  }
  dict for {side corner} $::port_budget_corners {
    dict set ::port_references $name $side [reference_register $name $corner]
  }
}

# One port delay for each side, counted from that side's register
proc port_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [uplevel 1 [list timer_$command {*}$args]]
  }
  set args [lreplace $args $at [expr {$at + 1}]]
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  set edge [expr {"-clock_fall" in $args ? "fall" : "rise"}]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $args} {
      lappend sides $side
    }
  }
  set value_at [lsearch -regexp $args {^-?[0-9.]+([eE][-+]?[0-9]+)?$}]
  if {$value_at < 0} {
    error "timer: no delay value in $command $args"
  }
  if {$sides eq {}} {
    set sides {max min}
    set args [linsert $args $value_at -max]
    incr value_at
  }
  foreach side $sides {
    lassign [dict get $::port_references $clock $side] pin latencies
    set call [lmap word $args {expr {$word in {-max -min} ? "-$side" : $word}}]
    if {$command eq "set_input_delay"} {
      set call [linsert $call $value_at -reference_pin [get_pins $pin]]
    } else {
      lassign [dict get $latencies $edge] early late
      set latency [expr {$side eq "max" ? $late : $early}]
      set call [lreplace $call $value_at $value_at [expr {[lindex $call $value_at] - $latency}]]
    }
    uplevel 1 [list timer_$command {*}$call]
  }
}

foreach command {set_input_delay set_output_delay} {
  rename $command timer_$command
  interp alias {} $command {} port_delay $command
}
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
foreach command {set_input_delay set_output_delay} {
  interp alias {} $command {}
  rename timer_$command $command
}
