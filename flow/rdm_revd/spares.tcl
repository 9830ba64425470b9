# Spare cells of revision D, placed with the design after global placement:
# the general clusters at the centres of the registers, and the
# read-multiplexer set beside the hrdata registers, split between their two
# halves when they spread wide. Inputs are tied low to a tie cell of each
# spare's own, diodes stay open, and every spare and tie cell is kept from
# repair and fixed once legalized.

set kinds [dict create]
set regions {}
foreach line [split [exec python3 scripts/spare_plan.py $spare_plan] "\n"] {
  switch [lindex $line 0] {
    prefix { set spare_prefix [lindex $line 1] }
    kind { dict lappend kinds [lindex $line 1] [lindex $line 2] [lindex $line 3] }
    region { lappend regions [lrange $line 1 end] }
    clusters { lassign [lrange $line 1 end] cluster_kinds cluster_count }
  }
}

# Registers where global placement put them
set register_file $flow_out/spare_registers.txt
set out [open $register_file w]
foreach inst [$block getInsts] {
  if {[string match *dfrbp* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f" [string map {{ } _} [$inst getName]] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $out
puts [exec python3 scripts/spare_anchors.py --registers $register_file --count $cluster_count \
  --out $flow_out/spare_anchors.txt]

set anchors {}
foreach line [split [string trim [read [set in [open $flow_out/spare_anchors.txt]]]] "\n"] {
  lassign $line name x y
  lappend anchors $name $cluster_kinds [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
close $in

# The read-multiplexer set sits at the median of its registers. Where they
# spread wider than spare_split_spread, they are parted in two by k-means,
# and each part gets half of every kind at its own median, the odd cell
# going to the larger part. A register that lies further than
# spare_split_spread from its part's median is moved in to that distance, so
# that a metal fix on any of them finds its spares close by.
proc median {values} {
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}
proc median_point {items} {
  return [list [median [lmap item $items {lindex $item 1}]] [median [lmap item $items {lindex $item 2}]]]
}
proc farthest {items x y} {
  set best ""
  foreach item $items {
    set distance [expr {hypot([lindex $item 1] - $x, [lindex $item 2] - $y)}]
    if {$best eq "" || $distance > [lindex $best 0]} {
      set best [list $distance $item]
    }
  }
  return $best
}
proc two_means {items} {
  lassign [median_point $items] x y
  set first [lindex [farthest $items $x $y] 1]
  set second [lindex [farthest $items [lindex $first 1] [lindex $first 2]] 1]
  set centres [list [lrange $first 1 2] [lrange $second 1 2]]
  for {set round 0} {$round < 20} {incr round} {
    set parts {{} {}}
    foreach item $items {
      lassign $item inst ix iy
      set distances [lmap centre $centres {expr {hypot($ix - [lindex $centre 0], $iy - [lindex $centre 1])}}]
      set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset parts $index [concat [lindex $parts $index] [list $item]]
    }
    set centres [lmap part $parts {median_point $part}]
  }
  return [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $parts]
}

set moved_registers 0
foreach region $regions {
  lassign $region name type how pattern
  if {$how ne "anchor"} {
    error "spares: region $name has no anchor pattern"
  }
  set items {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend items [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {$items eq {}} {
    error "spares: no instance matches $pattern"
  }
  lassign [median_point $items] mx my
  if {[lindex [farthest $items $mx $my] 0] <= $spare_split_spread} {
    set parts [list $items]
    set suffixes [list ""]
  } else {
    set parts [two_means $items]
    set suffixes {_a _b}
  }
  set counts [dict get $kinds $type]
  foreach part $parts suffix $suffixes share {0 1} {
    set part_type $type
    if {[llength $parts] > 1} {
      set part_kinds {}
      foreach {master count} $counts {
        set cells [expr {$share == 0 ? ($count + 1) / 2 : $count / 2}]
        if {$cells > 0} {
          lappend part_kinds $master $cells
        }
      }
      set part_type ${type}$suffix
      dict set kinds $part_type $part_kinds
    }
    lassign [median_point $part] px py
    set before [lindex [farthest $part $px $py] 0]
    foreach item $part {
      lassign $item inst ix iy
      set distance [expr {hypot($ix - $px, $iy - $py)}]
      if {$distance > $spare_split_spread} {
        set scale [expr {$spare_split_spread / $distance}]
        set box [$inst getBBox]
        set x [expr {$px + ($ix - $px) * $scale - [$box getDX] / 2.0 / $dbu}]
        set y [expr {$py + ($iy - $py) * $scale - [$box getDY] / 2.0 / $dbu}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr moved_registers
      }
    }
    lappend anchors ${name}$suffix $part_type [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
    puts [format "spares: %s%s, %d registers at %.1f %.1f um, farthest %.1f um before the move" \
      $name $suffix [llength $part] $px $py $before]
  }
}
puts "spares: $moved_registers registers moved in to their read-multiplexer spares"

# Spares and ties at their anchors; legalization spreads them round it
set db [ord::get_db]
set tie_master [$db findMaster sg13g2_tielo]
set spares {}
foreach {name type x y} $anchors {
  set ties 0
  foreach {master count} [dict get $kinds $type] {
    for {set index 0} {$index < $count} {incr index} {
      set spare [odb::dbInst_create $block [$db findMaster $master] \
        "${spare_prefix}_${name}_[string range $master 7 end]_$index"]
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      lappend spares $spare
      if {$master eq "sg13g2_antennanp"} {
        continue
      }
      set tie [odb::dbInst_create $block $tie_master "${spare_prefix}_${name}_tielo_$ties"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend spares $tie
      set net [odb::dbNet_create $block "${spare_prefix}_${name}_tie_$ties"]
      $net setSigType SIGNAL
      [$tie findITerm L_LO] connect $net
      foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $net
        }
      }
      $net setDoNotTouch 1
      incr ties
    }
  }
}
global_connect
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Spread of each cluster round its anchor
set widest 0
foreach {name type x y} $anchors {
  set far 0
  foreach inst $spares {
    if {[string match "${spare_prefix}_${name}_*" [$inst getName]]} {
      lassign [$inst getLocation] ix iy
      set far [expr {max($far, hypot($ix - $x, $iy - $y) / $dbu)}]
    }
  }
  set widest [expr {max($widest, $far)}]
  puts [format "spares: region %s at %.1f %.1f um, farthest cell %.1f um" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $far]
}
puts [format "spares: %d spare and tie cells in %d regions, farthest %.1f um from its anchor" \
  [llength $spares] [expr {[llength $anchors] / 4}] $widest]

# Distance from every register of a read-multiplexer region to its nearest
# spare of that region, once legalized
foreach region $regions {
  lassign $region name type how pattern
  set cells {}
  foreach inst $spares {
    if {[string match "${spare_prefix}_${name}*" [$inst getName]] && ![string match *tielo* [$inst getName]]} {
      lappend cells [$inst getBBox]
    }
  }
  set worst 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    set nearest 1e9
    foreach cell $cells {
      set nearest [expr {min($nearest, hypot(([$box xMin] + [$box xMax] - [$cell xMin] - [$cell xMax]) / 2.0,
        ([$box yMin] + [$box yMax] - [$cell yMin] - [$cell yMax]) / 2.0) / $dbu)}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  puts [format "spares: every register of %s within %.1f um of one of its spares" $name $worst]
}
