# Spare cells placed with the design, after global placement: clusters of
# the general set at the centres of the registers, and the read-multiplexer
# set at the median of the registers that its region names. Inputs are tied
# low to a tie cell of each spare's own, diodes stay open, and every spare
# and tie cell is kept from repair and fixed once legalized.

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

# The read-multiplexer cluster sits at the median of its registers, since a
# few far members (bits held constant, by the west pins) would pull a mean away
foreach region $regions {
  lassign $region name type how pattern
  if {$how ne "anchor"} {
    error "spares: region $name has no anchor pattern"
  }
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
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
  lappend anchors $name $type [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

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
