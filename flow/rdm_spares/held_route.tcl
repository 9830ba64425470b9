# Routing of a few nets with every other net held as it is
#
# The router moves wires of neighbouring nets, clock trunks too, to make way
# for new ones, even when they are marked fixed. Here every net that is not to
# be routed becomes a special net whose wires are special shapes, which the
# router takes as obstacles and never moves. The session reads the layout from
# its DEF, and the caller splices the new nets' wiring back into that DEF.

# Wires of a net as special shapes
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return 0
  }
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return [llength $shapes]
}

# Every net held except those named; returns the count of held nets and shapes
proc hold_other_nets {routed} {
  set nets 0
  set shapes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} {
      continue
    }
    incr shapes [hold_net $net]
    incr nets
  }
  return [list $nets $shapes]
}
