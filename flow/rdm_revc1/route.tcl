# Routing of revision C1's changed nets alone, every other net held
# (flow/rdm_spares/held_route.tcl), on Metal1 up to HELD_TOP_LAYER only.
#
# A routed net keeps its wires and gains branches. A per-net layer range
# alone did not stop the detailed router from drawing Via3 and Metal4 for a
# few nets that gained a load, so its top layer is bound too, and the wires
# of each routed net above that layer must come out as they went in.

source flow/lib/setup.tcl
source flow/rdm_spares/held_route.tcl

read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set top_layer $::env(HELD_TOP_LAYER)
set ::top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

set list [open $::env(HELD_ROUTE_FILE)]
set routed [split [string trim [read $list]] "\n"]
close $list
foreach name $routed {
  if {[$block findNet $name] eq "NULL"} {
    error "c1 route: no net $name"
  }
}

# Shapes of a net's wire above the top layer, as text
proc upper_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set level [[$via getBottomLayer] getRoutingLevel]
      set name [$via getName]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
      set name [[$shape getTechLayer] getName]
    }
    if {$level >= $::top_level && !([$shape isVia] == 0 && $level == $::top_level)} {
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

set before {}
foreach name $routed {
  dict set before $name [upper_shapes [$block findNet $name]]
}

lassign [hold_other_nets $routed] held_nets held_shapes
puts "c1 route: $held_nets nets held as $held_shapes special shapes, [llength $routed] nets to route"

# Cut obstructions on Via3 and Via4 around the change keep the router from
# tapping the upper wires of the routed nets with new vias, so that a branch
# reaches a net's Metal1 to Metal3 or its pins. Every via already there,
# held or routed, supply vias too, stands in a hole of its own.
proc box_minus_holes {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set pending [lsort -integer -index 1 $holes]
  set active {}
  set rects {}
  foreach ya [lrange $edges 0 end-1] yb [lrange $edges 1 end] {
    if {$ya < $y0 || $yb > $y1 || $yb <= $ya} {
      continue
    }
    while {$pending ne {} && [lindex $pending 0 1] <= $ya} {
      lappend active [lindex $pending 0]
      set pending [lrange $pending 1 end]
    }
    set active [lmap hole $active {expr {[lindex $hole 3] >= $yb ? $hole : [continue]}}]
    set x $x0
    foreach hole [lsort -integer -index 0 $active] {
      lassign $hole cx0 hy0 cx1
      if {$cx0 > $x} {
        lappend rects [list $x $ya $cx0 $yb]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $x1} {
      lappend rects [list $x $ya $x1 $yb]
    }
  }
  return $rects
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}

# The region: the pins of the routed nets' new loads and moved pins, from
# the patch's cells, and a margin
set dbu [$block getDbUnitsPerMicron]
set region_margin [expr {int($::env(HELD_REGION_MARGIN) * $dbu)}]
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
set list [open $::env(HELD_REGION_FILE)]
set region_cells [split [string trim [read $list]] "\n"]
close $list
foreach name $region_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "c1 route: no cell $name"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
}
set region [list [expr {int($x0) - $region_margin}] [expr {int($y0) - $region_margin}] \
  [expr {int($x1) + $region_margin}] [expr {int($y1) + $region_margin}]]
set margin [expr {int(0.6 * $dbu)}]
set session_obstructions {}
foreach cut_name {Via3 Via4} {
  set cut [[ord::get_db_tech] findLayer $cut_name]
  set holes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getUpperLayer] eq $cut && [overlaps $region [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          lappend holes [list [expr {[$sbox xMin] - $margin}] [expr {[$sbox yMin] - $margin}] \
            [expr {[$sbox xMax] + $margin}] [expr {[$sbox yMax] + $margin}]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia] && [[[$shape getTechVia] getBottomLayer] getUpperLayer] eq $cut
          && [overlaps $region [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend holes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      }
    }
  }
  set rects [box_minus_holes $region $holes]
  foreach rect $rects {
    lappend session_obstructions [odb::dbObstruction_create $block $cut {*}$rect]
  }
  puts "c1 route: $cut_name kept out of [format %.0f [expr {([lindex $region 2] - [lindex $region 0]) / double($dbu)}]] x\
    [format %.0f [expr {([lindex $region 3] - [lindex $region 1]) / double($dbu)}]] um in [llength $rects] rectangles,\
    [llength $holes] vias open"
}

set_routing_layers -signal Metal1-[lindex $signal_layers end] -clock Metal1-[lindex $clock_layers end]
set_net_routing -layers Metal1-$top_layer [get_nets $routed]
global_route -congestion_iterations $route_congestion_iterations
detailed_route -droute_time_limit $route_time_limit -verbose 1 -bottom_routing_layer Metal1 \
  -output_drc $::flow_out/2_route_drc.rpt

# The router's last count also holds held shapes, supply vias among them,
# that the session's cut obstructions crowd; the obstructions go with the
# session, and held shapes do not move. A violation counts when it touches a
# routed net.
set report [open $::flow_out/2_route_drc.rpt]
set text [read $report]
close $report
set plain_routed [string map {\\ {}} $routed]
set counted 0
set obstructed 0
foreach {all kind sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
  set on_routed 0
  foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
    if {[string map {\\ {}} $name] in $plain_routed} {
      set on_routed 1
    }
  }
  if {$on_routed} {
    incr counted
  } else {
    incr obstructed
  }
}
if {$counted + $obstructed != [detailed_route_num_drvs]} {
  error "c1 route: [detailed_route_num_drvs] violations counted, [expr {$counted + $obstructed}] read from 2_route_drc.rpt"
}
if {$counted > 0} {
  error "c1 route: $counted violations left on the routed nets or between held ones, see 2_route_drc.rpt"
}
puts "c1 route: no violation on the routed nets; $obstructed between held shapes and the session's cut obstructions"
foreach obstruction $session_obstructions {
  odb::dbObstruction_destroy $obstruction
}

set changed {}
foreach name $routed {
  set now [upper_shapes [$block findNet $name]]
  set was [dict get $before $name]
  if {$now ne $was} {
    lappend changed $name
    set gone [lmap shape $was {expr {$shape in $now ? [continue] : $shape}}]
    set new [lmap shape $now {expr {$shape in $was ? [continue] : $shape}}]
    puts "c1 route: $name above $top_layer: [llength $gone] shapes gone [lrange $gone 0 2], [llength $new] new [lrange $new 0 2]"
  }
}
if {$changed ne {}} {
  error "c1 route: wires above $top_layer changed on [llength $changed] nets: $changed"
}
puts "c1 route: wires above $top_layer unchanged on all [llength $routed] routed nets"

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
