# Buffer trees by plan, for the clock leaves, the resets and the scan enable

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_pin_caps [dict create]
set built [dict create]
set level_insts [dict create]
set wide_nets 0

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc add_cell {name cell x y} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Centre of a list of pins, in microns
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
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

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centroid [list $iterm]]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc pin_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::tree_pin_caps $key]} {
    set port [lindex [get_lib_pins */$key] 0]
    dict set ::tree_pin_caps $key [expr {[get_property $port capacitance] * 1000.0}]
  }
  return [dict get $::tree_pin_caps $key]
}

# Load in fF of a group of pins driven from (x, y): pins and a Steiner estimate of the wire
proc group_load {items x y {kind clock}} {
  set x0 $x
  set x1 $x
  set y0 $y
  set y1 $y
  set load 0.0
  foreach item $items {
    lassign $item iterm px py
    set x0 [expr {min($x0, $px)}]
    set x1 [expr {max($x1, $px)}]
    set y0 [expr {min($y0, $py)}]
    set y1 [expr {max($y1, $py)}]
    set load [expr {$load + [pin_cap $iterm]}]
  }
  set wire [expr {$::tree_steiner_factor * (($x1 - $x0) + ($y1 - $y0))}]
  return [expr {$load + $wire * [set ::${kind}_wire_cap]}]
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_xy $iterm]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc cell_for_load {load {kind clock}} {
  foreach {cell limit} [set ::${kind}_level_cells] {
    if {$load <= $limit} {
      return $cell
    }
  }
  return $cell
}

# Groups of at most SIZE neighbouring items, by halving along the longer
# side, until each also spans at most SPAN um (half perimeter)
proc split_groups {items size span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set left [expr {round(double($count) * ($groups / 2) / $groups)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  return [concat [split_groups [lrange $sorted 0 [expr {$left - 1}]] $size $span] \
    [split_groups [lrange $sorted $left end] $size $span]]
}

# A group of one pin joins the nearest group that has room within REACH
# um, so that it keeps its level without a buffer of its own
proc join_lone_pins {groups size {reach 1e9}} {
  set lone {}
  set kept {}
  foreach group $groups {
    if {[llength $group] == 1} {
      lappend lone [lindex $group 0]
    } else {
      lappend kept $group
    }
  }
  foreach item $lone {
    lassign $item iterm x y
    set best -1
    set best_distance 1e12
    set index 0
    foreach group $kept {
      if {[llength $group] < $size} {
        set distance 1e12
        foreach member $group {
          set distance [expr {min($distance, abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y))}]
        }
        if {$distance < $best_distance && $distance <= $reach} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best < 0} {
      lappend kept [list $item]
    } else {
      lset kept $best [concat [lindex $kept $best] [list $item]]
    }
  }
  return $kept
}

# Half perimeter in um of the pins of POOL with NET's driver
proc pool_reach {net pool} {
  lassign [driver_xy $net] x0 y0
  set x1 $x0
  set y1 $y0
  foreach item $pool {
    lassign $item iterm px py
    set x0 [expr {min($x0, $px)}]
    set x1 [expr {max($x1, $px)}]
    set y0 [expr {min($y0, $py)}]
    set y1 [expr {max($y1, $py)}]
  }
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

# Leaf span of KIND (KIND_leaf_span, where a flow sets it): the lowest pins
# hang on no net whose pins and driver span more than this; such a group,
# even one that fits its root, gets a level of buffers among its pins
proc leaf_span_of {kind} {
  if {[info exists ::${kind}_leaf_span]} {
    return [set ::${kind}_leaf_span]
  }
  return 1e12
}

# Tree under NET, in levels of at most KIND_fanout neighbouring pins, each
# buffer sized by its load (KIND_level_cells, KIND_level_spans, KIND_wide_span,
# KIND_wide_layers and KIND_cell_prefix are the settings of each KIND).
# Items are {iterm x y level}: level 0 hangs on the lowest
# buffers, level N on the buffers N levels up, "top" on NET itself.
# DRIVE_LIMIT is the load in fF that NET's own driver takes; above it, one
# buffer beside the driver takes the top level, even a single buffer that a
# group spread past the leaf span brought.
proc build_levels {net items drive_limit {kind clock}} {
  set name [string map {\\ {} [ _ ] _ . _} [$net getName]]
  set prefix [set ::${kind}_cell_prefix]
  set fanout [set ::${kind}_fanout]
  set top {}
  set waiting {}
  foreach item $items {
    if {[lindex $item 3] eq "top"} {
      lappend top [lrange $item 0 2]
    } else {
      lappend waiting $item
    }
  }
  set pool {}
  set level 0
  set spread 0
  while {1} {
    set later {}
    foreach item $waiting {
      if {[lindex $item 3] <= $level} {
        lappend pool [lrange $item 0 2]
      } else {
        lappend later $item
      }
    }
    set waiting $later
    if {[llength $pool] + [llength $top] <= $fanout && $waiting eq {}} {
      if {$level > 0 || [pool_reach $net $pool] <= [leaf_span_of $kind]} {
        break
      }
      set spread 1
      puts [format "tree: %s, %d pins over %.0f um with the driver, past the leaf span: a level among them" \
        [$net getName] [llength $pool] [pool_reach $net $pool]]
    }
    # Too many pins for the root, with no level left to gather them: the
    # pins meant for the root join the highest level instead
    if {[llength $pool] <= 1 && $waiting eq {}} {
      set pool [concat $pool $top]
      set top {}
    }
    incr level
    if {$pool eq {}} {
      continue
    }
    set next {}
    set index 0
    set span 1e9
    if {[dict exists [set ::${kind}_level_spans] $level]} {
      set span [dict get [set ::${kind}_level_spans] $level]
    }
    foreach group [join_lone_pins [split_groups $pool $fanout $span] $fanout [expr {2 * $span}]] {
      # A lone pin above the lowest level needs no buffer of its own: the
      # next level takes it. A lone register keeps its own lowest buffer,
      # since the wire to it would otherwise set the slew at its clock pin.
      if {[llength $group] == 1 && $level > 1} {
        lappend next [lindex $group 0]
        continue
      }
      lassign [centroid [lmap item $group {lindex $item 0}]] x y
      set cell [cell_for_load [group_load $group $x $y $kind] $kind]
      set buffer [add_cell ${prefix}buf_${name}_L${level}_$index $cell $x $y]
      set group_net [add_net ${prefix}_${name}_L${level}_$index]
      foreach item $group {
        move_load [lindex $item 0] $group_net
      }
      [$buffer findITerm X] connect $group_net
      route_wide $group_net $kind
      lappend next [list [$buffer findITerm A] $x $y]
      dict lappend ::built [$net getName] [list $buffer $group_net $level]
      dict set ::level_insts [$buffer getName] $level
      incr index
    }
    set pool $next
  }
  set pool [concat $pool $top]
  lassign [driver_xy $net] x y
  if {[group_load $pool $x $y $kind] > $drive_limit && ([llength $pool] > 1 || $spread)} {
    set cell [cell_for_load [group_load $pool $x $y $kind] $kind]
    set buffer [add_cell ${prefix}buf_${name}_drive $cell $x $y]
    set drive_net [add_net ${prefix}_${name}_drive]
    foreach item $pool {
      move_load [lindex $item 0] $drive_net
    }
    [$buffer findITerm X] connect $drive_net
    route_wide $drive_net $kind
    set pool [list [list [$buffer findITerm A] $x $y]]
    dict lappend ::built [$net getName] [list $buffer $drive_net drive]
    dict set ::level_insts [$buffer getName] drive
  }
  foreach item $pool {
    move_load [lindex $item 0] $net
  }
  route_wide $net $kind
  return $level
}

# A net that spans more than KIND_wide_span um is routed on the upper
# layers, whose resistance is a quarter of Metal2's
proc route_wide {net kind} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > [set ::${kind}_wide_span]} {
    set_net_routing -layers [join [set ::${kind}_wide_layers] -] [get_nets [$net getName]]
    incr ::wide_nets
  }
}

