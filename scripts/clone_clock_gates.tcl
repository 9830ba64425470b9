# Copies of the clock gates whose registers spread widest, on a final database:
# each copy takes the part of its gate's tree that lies in the far half of the
# registers' span. A trial layout for the logic checks, not a flow stage.

source flow/lib/setup.tcl

read_db $::env(CLONE_START)
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc x_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "A" && [[$iterm getInst] findITerm X] ne "NULL"}]
}

# Clock pins below a load, through the tree's buffers
proc sinks_below {iterm} {
  if {![is_buffer_input $iterm]} {
    return [list $iterm]
  }
  set output [[$iterm getInst] findITerm X]
  set sinks {}
  foreach load [loads_of [$output getNet]] {
    lappend sinks {*}[sinks_below $load]
  }
  return $sinks
}

# The flow keeps its trees' cells and nets from later repair; the trial lifts
# that for each connection it makes and sets it again
proc move_pin {iterm net} {
  set objects [list $net [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $objects keep $kept {
    $object setDoNotTouch $keep
  }
}

proc mean_x {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [x_of $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

global_route -start_incremental
remove_fillers

set touched {}
set copies {}
foreach name $::env(CLONE_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  set gclk [[$gate findITerm GCLK] getNet]

  # The tree hangs below one drive buffer beside the gate where its load needed one
  set top $gclk
  set loads [loads_of $gclk]
  if {[llength $loads] == 1 && [is_buffer_input [lindex $loads 0]]} {
    set top [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }

  # The copy takes the loads whose registers lie, on average, on the far side
  # of the middle of the gate's register span
  set sinks {}
  foreach load [loads_of $top] {
    lappend sinks {*}[sinks_below $load]
  }
  set xs [lmap sink $sinks {x_of $sink}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set middle [expr {($low + $high) / 2.0}]
  set gate_west [expr {[x_of [$gate findITerm CLK]] < $middle}]
  set moved {}
  set moved_sinks {}
  foreach load [loads_of $top] {
    set below [sinks_below $load]
    if {([mean_x $below] >= $middle) == $gate_west} {
      lappend moved $load
      lappend moved_sinks {*}$below
    }
  }
  if {$moved eq {} || [llength $moved] == [llength [loads_of $top]]} {
    error "$name: no split of [llength [loads_of $top]] loads at x = $middle um"
  }

  set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy]
  foreach pin {GATE SCE CLK} {
    move_pin [$copy findITerm $pin] [[$gate findITerm $pin] getNet]
    lappend touched [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block [$gclk getName]_copy]
  [$copy findITerm GCLK] connect $copy_net
  set sum_y 0.0
  foreach load $moved {
    set box [[$load getInst] getBBox]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    move_pin $load $copy_net
  }
  $copy setLocation [expr {round([mean_x $moved] * $dbu)}] [expr {round($sum_y / [llength $moved])}]
  $copy setPlacementStatus PLACED
  lappend touched $top $copy_net
  lappend copies $copy

  set kept_xs {}
  foreach sink $sinks {
    if {[lsearch -exact $moved_sinks $sink] < 0} {
      lappend kept_xs [x_of $sink]
    }
  }
  set moved_xs [lmap sink $moved_sinks {x_of $sink}]
  puts [format "clone: %s, %d registers over %.0f to %.0f um; keeps %d (%.0f to %.0f um), copy takes %d (%.0f to %.0f um) through %d of %d loads" \
    $name [llength $sinks] $low $high \
    [llength $kept_xs] [tcl::mathfunc::min {*}$kept_xs] [tcl::mathfunc::max {*}$kept_xs] \
    [llength $moved_xs] [tcl::mathfunc::min {*}$moved_xs] [tcl::mathfunc::max {*}$moved_xs] \
    [llength $moved] [expr {[llength $moved] + [llength [loads_of $top]]}]]
}

# Legal places for the copies, and new wires for every net that they touch
# and for the cells that legalization moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
set shifted 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
    if {$inst ni $copies} {
      incr shifted
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clone: [llength $copies] copies placed, $shifted other cells moved, [llength $touched] nets routed again"
global_route -end_incremental -congestion_iterations $route_congestion_iterations
detailed_route -droute_time_limit $route_time_limit -verbose 1
puts "clone: [detailed_route_num_drvs] routing violations"
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $flow_out/final.odb
write_def $flow_out/final.def
write_verilog $flow_out/final.v
