# Routing of a few nets alone, every other net held (held_route.tcl): the
# spares' tie nets, or the nets that a metal fix changes

source flow/lib/setup.tcl
source flow/rdm_spares/held_route.tcl

read_def $::env(HELD_DEF)
set block [ord::get_db_block]

# Nets by a pattern, or listed in a file
set routed {}
if {[info exists ::env(HELD_ROUTE_FILE)]} {
  set names [split [string trim [read [set list [open $::env(HELD_ROUTE_FILE)]]]] "\n"]
  close $list
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      error "held route: no net $name"
    }
    lappend routed $name
  }
} else {
  foreach net [$block getNets] {
    if {[string match $::env(HELD_ROUTE_NETS) [$net getName]]} {
      lappend routed [$net getName]
    }
  }
}
if {$routed eq {}} {
  error "held route: no net to route"
}
lassign [hold_other_nets $routed] held_nets held_shapes
puts "held route: $held_nets nets held as $held_shapes special shapes, [llength $routed] nets to route"

# New wires go on Metal1 up to the given layer, so that the masks above it
# stay. A routed net keeps its own wires, also those above that layer.
set top_layer $::env(HELD_TOP_LAYER)
set_routing_layers -signal Metal1-[lindex $signal_layers end] -clock Metal1-[lindex $clock_layers end]
set_net_routing -layers Metal1-$top_layer [get_nets $routed]
global_route -congestion_iterations $route_congestion_iterations
detailed_route -droute_time_limit $route_time_limit -verbose 1 -bottom_routing_layer Metal1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "held route: $violations violations left"
}

# Only the routed nets' wiring is spliced back, so the held shapes are
# dropped before the DEF is written (DEF has no form for some of them)
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $::env(HELD_OUT)
