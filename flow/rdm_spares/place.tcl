# Spare cells on release 1.2's revision A: placed on free sites beside the
# planned anchors, inputs tied, every existing cell left where it is

source flow/lib/setup.tcl

set ::clock_tree_built 1
read_db $::env(SPARES_START)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Plan
set kinds [dict create]
set regions {}
foreach line [split [exec python3 scripts/spare_plan.py $::env(SPARES_PLAN)] "\n"] {
  switch [lindex $line 0] {
    prefix { set prefix [lindex $line 1] }
    radius { set radius [lindex $line 1] }
    kind { dict lappend kinds [lindex $line 1] [lindex $line 2] [lindex $line 3] }
    region { lappend regions [lrange $line 1 end] }
  }
}

# Anchor of a region in database units: a point, or the median place of the
# instances whose names, without the escapes of their brackets, match a
# pattern. The median keeps a few far members (the hrdata registers of
# constant bits sit by the west pins) from pulling the anchor away.
proc region_anchor {how args} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$how eq "at"} {
    lassign $args x y
    return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  set pattern [lindex $args 0]
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    error "spares: no instance matches $pattern"
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Fillers come out of a window round each anchor, so that the spares find free
# sites there; they go back once the spares are placed
set anchors {}
set windows {}
foreach region $regions {
  lassign $region name type how
  dict set anchors $name [region_anchor $how {*}[lrange $region 3 end-1]]
  set reach [expr {[lindex $region end] eq "-" ? $radius : [lindex $region end]}]
  dict set windows $name [list [expr {round($reach * $dbu)}] [expr {round(0.75 * $reach * $dbu)}]]
}
proc in_window {x0 y0 x1 y1} {
  foreach {name anchor} $::anchors {
    lassign $anchor ax ay
    lassign [dict get $::windows $name] wx wy
    if {$x1 > $ax - $wx && $x0 < $ax + $wx && $y1 > $ay - $wy && $y0 < $ay + $wy} {
      return 1
    }
  }
  return 0
}

set removed_fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  odb::dbInst_destroy $inst
  incr removed_fillers
}
puts "spares: $removed_fillers fillers taken out of [dict size $anchors] windows"

# Spares are placed by scripts/spare_sites.py, which takes each site nearest
# the anchor where the cell and its tie cell fit and where every pin has a
# site column that no Metal1 or Metal2 wire of another net runs over. The
# wires stay, so the tie nets can be routed without moving them.
set layout_file $flow_out/1_sites_in.txt
set sites_file $flow_out/1_sites_out.txt
set out [open $layout_file w]
puts $out "site [expr {round($site_width * $dbu)}] [expr {round($row_height * $dbu)}]"
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  puts $out "row $y $x [$row getOrient] [$row getSiteCount]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    puts $out "cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set reach 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2}} {
      continue
    }
    set x0 [expr {[$shape xMin] - $reach}]
    set x1 [expr {[$shape xMax] + $reach}]
    if {[in_window $x0 [$shape yMin] $x1 [$shape yMax]]} {
      puts $out "wire $layer $x0 [$shape yMin] $x1 [$shape yMax]"
    }
  }
}
set masters [list sg13g2_tielo]
dict for {type list} $kinds {
  foreach {master count} $list {
    if {$master ni $masters} {
      lappend masters $master
    }
  }
}
foreach name $masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  puts $out "master $name [$master getWidth]"
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal1"} {
          puts $out "pin $name [$mterm getName] [$box xMin] [$box xMax]"
        }
      }
    }
  }
}
foreach region $regions {
  lassign $region name type
  lassign [dict get $anchors $name] ax ay
  puts $out "region $name $ax $ay [join [dict get $windows $name]]"
  foreach {master count} [dict get $kinds $type] {
    for {set index 0} {$index < $count} {incr index} {
      set tied [expr {$master eq "sg13g2_antennanp" ? "open" : "tie"}]
      puts $out "spare $name ${prefix}_${name}_[string range $master 7 end]_$index $master $tied"
    }
  }
}
close $out
exec python3 scripts/spare_sites.py $layout_file $sites_file

# Spares and their tie cells where the script put them. Inputs are tied low,
# each spare to a tie cell of its own beside it, so that the tie net stays
# short. A tied spare flop is held in reset with its clock low. Diodes stay
# open until a fix uses them.
set tie_master [$db findMaster sg13g2_tielo]
set tie_count [dict create]
set spares {}
set ties {}
foreach line [split [string trim [read [set in [open $sites_file]]]] "\n"] {
  lassign $line kind name x y orient
  if {$kind eq "place"} {
    regexp "^${prefix}_(\\w+?)_(\\w+)_\\d+\$" $name -> region short
    set spare [odb::dbInst_create $block [$db findMaster sg13g2_$short] $name]
    $spare setOrient $orient
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    lappend spares $spare
    continue
  }
  set spare [$block findInst $name]
  regexp "^${prefix}_(\\w+?)_" $name -> region
  dict incr tie_count $region
  set index [expr {[dict get $tie_count $region] - 1}]
  set tie [odb::dbInst_create $block $tie_master "${prefix}_${region}_tielo_$index"]
  $tie setOrient $orient
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend ties $tie
  set net [odb::dbNet_create $block "${prefix}_${region}_tie_$index"]
  $net setSigType SIGNAL
  [$tie findITerm L_LO] connect $net
  foreach iterm [$spare getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      $iterm connect $net
    }
  }
}
close $in
puts "spares: [llength $spares] spare cells and [llength $ties] tie cells"
check_placement -verbose

# Spares and ties are kept from any later repair or sweep
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
  if {[string match *_tielo_* [$inst getName]]} {
    [[$inst findITerm L_LO] getNet] setDoNotTouch 1
  }
}

# Fillers back, in the windows only
filler_placement -prefix SPARE_FILLER_ $filler_cells
global_connect
check_placement -verbose

# Spread of each cluster round its anchor
foreach region $regions {
  set name [lindex $region 0]
  lassign [dict get $anchors $name] ax ay
  set far 0
  foreach inst [concat $spares $ties] {
    if {[string match "${prefix}_${name}_*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      set far [expr {max($far, hypot($x - $ax, $y - $ay) / $dbu)}]
    }
  }
  puts [format "spares: region %s at %.1f %.1f um, farthest cell %.1f um" $name \
    [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}] $far]
}

# Marks and properties that the DEF leaves out, for the final database
source flow/rdm_spares/marks.tcl
write_marks $flow_out/marks.txt

write_db $flow_out/1_place.odb
write_def $flow_out/1_place.def
