# Clock trees of revision D: copies of the wide clock gates by region,
# core_clk trunk along the strip, leaves, repair after the tree

source flow/lib/setup.tcl
load_stage 3_place

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/lib/buffer_tree.tcl

# Array outline and the logic bands between the SRAM rows, from the placed SRAMs
set wrappers {}
set array_x0 1e9
set array_x1 0
set sram_rows {}
foreach {row y orient names} $macro_rows {
  set row_y0 1e9
  set row_y1 0
  foreach wrapper $names {
    lappend wrappers $wrapper
    set box [[find_macro $wrapper] getBBox]
    set array_x0 [expr {min($array_x0, [$box xMin] / double($dbu))}]
    set array_x1 [expr {max($array_x1, [$box xMax] / double($dbu))}]
    set row_y0 [expr {min($row_y0, [$box yMin] / double($dbu))}]
    set row_y1 [expr {max($row_y1, [$box yMax] / double($dbu))}]
  }
  lappend sram_rows [list $row_y0 $row_y1]
}
set sram_rows [lsort -real -index 0 $sram_rows]
set core_box [$block getCoreArea]
set core_top [expr {[$core_box yMax] / double($dbu)}]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2.0 / $dbu}]

# Region rows: a boundary at the middle of every SRAM row but the lowest, so
# that each region holds the band above an SRAM row and the band below the next
set region_edges {}
foreach row [lrange $sram_rows 1 end] {
  if {$core_top - [lindex $row 1] > 2 * $macro_halo} {
    lappend region_edges [expr {([lindex $row 0] + [lindex $row 1]) / 2.0}]
  }
}

# Logic bands: the gaps between SRAM rows and above the top one
set bands {}
foreach lower $sram_rows upper [concat [lrange $sram_rows 1 end] [list [list $core_top $core_top]]] {
  set y0 [lindex $lower 1]
  set y1 [lindex $upper 0]
  if {$y1 - $y0 > 2 * $macro_halo} {
    lappend bands [expr {($y0 + $y1) / 2.0}]
  }
}

# The trunk's root lies in the band nearest the core's middle, its entry
# buffer in the band nearest the pin
set entry_box [[$block findBTerm core_clk] getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2.0 / $dbu}]
set entry_pin_y [expr {([$entry_box yMin] + [$entry_box yMax]) / 2.0 / $dbu}]
proc nearest_band {y} {
  set best ""
  foreach band $::bands {
    if {$best eq "" || abs($band - $y) < abs($best - $y)} {
      set best $band
    }
  }
  return $best
}
set root_y [nearest_band $core_middle]
set entry_y [nearest_band $entry_pin_y]

# Column edges: halfway between neighbouring SRAM columns
set column_x [lsort -real [lmap x $macro_columns {expr {$x + $core_margin_x}}]]
set macro_w [expr {[[[find_macro [lindex $wrappers 0]] getBBox] getDX] / double($dbu)}]
set column_edges {}
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
  lappend column_edges [expr {($left + $right + $macro_w) / 2.0}]
}

proc wrapper_of {inst} {
  foreach wrapper $::wrappers {
    if {[regexp "^${wrapper}\[./\]" [$inst getName]]} {
      return $wrapper
    }
  }
  return ""
}

# Regions: the west and east ends, and each column of each region row. With
# two region rows they keep revision A's names (lower, upper).
proc region_name {row column} {
  if {[llength $::region_edges] == 1} {
    return [lindex {lower upper} $row]$column
  }
  return band$row$column
}

# The strip's ends are each as wide as an SRAM column and as tall as the
# core, so each is parted into two columns and the region rows: west0 to
# west3 and east0 to east3, column by column from the array outwards
proc end_region {name x edge y} {
  set column [expr {abs($x - $edge) > $::end_width / 2.0 ? 1 : 0}]
  set row 0
  foreach boundary $::region_edges {
    if {$y > $boundary} {
      incr row
    }
  }
  return $name[expr {$column * ([llength $::region_edges] + 1) + $row}]
}

proc region_at {x y} {
  if {$x < $::array_x0} {
    return [end_region west $x $::array_x0 $y]
  } elseif {$x > $::array_x1} {
    return [end_region east $x $::array_x1 $y]
  }
  set column 0
  foreach edge $::column_edges {
    if {$x > $edge} {
      incr column
    }
  }
  set row 0
  foreach edge $::region_edges {
    if {$y > $edge} {
      incr row
    }
  }
  return [region_name $row $column]
}

proc region_of {iterm} {
  return [region_at {*}[centroid [list $iterm]]]
}

set port_net [[$block findBTerm core_clk] getNet]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set end_width [expr {min($array_x0 - $core_left, $core_right - $array_x1)}]
set regions {}
for {set index 0} {$index < 2 * ([llength $region_edges] + 1)} {incr index} {
  lappend regions west$index east$index
}
for {set row 0} {$row <= [llength $region_edges]} {incr row} {
  for {set column 0} {$column < [llength $column_x]} {incr column} {
    lappend regions [region_name $row $column]
  }
}

# Copies of the wide clock gates: each region that holds at least
# clock_copy_min of a gate's registers gets a gate of its own beside them,
# with the same clock, enable and test enable. The gate keeps the largest
# group and any group too small for a copy.
set scan_en_net [[$block findBTerm scan_en] getNet]

# The copy's test enable joins the nearest net of the scan enable's tree
# that has room under the fanout limit
proc scan_leaf_near {x y} {
  set best ""
  foreach net [$::block getNets] {
    if {![string match scan_scan_en_* [$net getName]] || [llength [loads_of $net]] >= $::scan_fanout} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [centroid [list $driver]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "clock: no net of the scan enable's tree has room for a copy's test enable"
  }
  return [lindex $best 1]
}

# Groups of a gate's registers: by region, and a region's group halved
# across its longer side until none holds more than clock_copy_max
proc split_group {loads} {
  if {[llength $loads] <= $::clock_copy_max} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [centroid [list $iterm]] 0}]
  set ys [lmap iterm $loads {lindex [centroid [list $iterm]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [centroid [list $iterm]] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]] \
    [split_group [lmap item [lrange $sorted $half end] {lindex $item 0}]]]
}

proc load_span {loads} {
  set xs [lmap iterm $loads {lindex [centroid [list $iterm]] 0}]
  set ys [lmap iterm $loads {lindex [centroid [list $iterm]] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The wide clock gates: those of core_clk whose registers span more than
# clock_copy_span
set wide_gates {}
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL" || [wrapper_of $inst] ne ""} {
    continue
  }
  set clk_net [[$inst findITerm CLK] getNet]
  if {$clk_net ne $port_net} {
    continue
  }
  set loads [loads_of [$gclk getNet]]
  if {[llength $loads] >= 2 * $clock_copy_min && [load_span $loads] > $clock_copy_span} {
    lappend wide_gates [$inst getName]
  }
}

set copies 0
foreach name $wide_gates {
  set gate [$block findInst $name]
  set gclk [[$gate findITerm GCLK] getNet]
  set by_region [dict create]
  foreach iterm [loads_of $gclk] {
    dict lappend by_region [region_of $iterm] $iterm
  }
  set groups {}
  dict for {region loads} $by_region {
    foreach group [split_group $loads] {
      lappend groups [list $region $group]
    }
  }
  set groups [lsort -decreasing -integer -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $groups]
  set report {}
  set index 0
  foreach entry $groups {
    lassign $entry region loads
    lappend report "$region [llength $loads]"
    if {$index == 0 || [llength $loads] < $clock_copy_min} {
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "${name}_copy$index"]
    incr index
    lassign [centroid $loads] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "GCLK" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq $scan_en_net || [string match scan_scan_en_* [$net getName]]} {
        set net [scan_leaf_near $x $y]
      }
      # The scan enable's tree is kept from repair; the copy joins it
      set kept_net [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$copy findITerm $pin] connect $net
      $net setDoNotTouch $kept_net
    }
    set net [add_net "[$gclk getName]_copy[expr {$index - 1}]"]
    [$copy findITerm GCLK] connect $net
    foreach iterm $loads {
      move_load $iterm $net
    }
    incr copies
  }
  puts "clock: $name, [llength [join [lmap entry $groups {lindex $entry 1}]]] registers\
    over [format %.0f [load_span [join [lmap entry $groups {lindex $entry 1}]]]] um, groups: [join $report {, }]"
}
puts "clock: $copies clock gate copies"

# A gate with too few registers for copies that spread wider than
# clock_copy_span moves to their centre, so that its leaf wire does not run
# the whole span: seven registers 1,070 um apart gave 160 ps at the far
# clock pins at the typical corner, over sign-off's 150 ps (run r36).
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL" || [wrapper_of $inst] ne ""} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne $port_net} {
    continue
  }
  set loads [loads_of [$gclk getNet]]
  if {[llength $loads] < 2 * $clock_copy_min && [load_span $loads] > $clock_copy_span} {
    lassign [centroid $loads] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts "clock: [$inst getName], [llength $loads] registers over [format %.0f [load_span $loads]] um, moved to their centre"
  }
}
global_connect
detailed_placement

# Sinks of core_clk: every SRAM with its capture registers on a branch of
# its own, and its falling-edge launch registers behind an inverter of their
# own beside it; the rest by region.
set branch_loads [dict create]
foreach region $regions {
  dict set branch_loads $region {}
}
set sram_loads [dict create]
set sram_falling [dict create]
foreach iterm [loads_of $port_net] {
  set inst [$iterm getInst]
  set wrapper [wrapper_of $inst]
  if {$wrapper ne ""} {
    dict lappend sram_loads $wrapper $iterm
    continue
  }
  set cell [[$inst getMaster] getName]
  if {[string match *_inv_* $cell]} {
    set inverted [[$inst findITerm Y] getNet]
    set others 0
    foreach load [loads_of $inverted] {
      set wrapper [wrapper_of [$load getInst]]
      if {$wrapper eq ""} {
        incr others
      } else {
        dict lappend sram_falling $wrapper $load
        $load disconnect
      }
    }
    if {$others == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $inverted
      continue
    }
  }
  dict lappend branch_loads [region_of $iterm] $iterm
}

# SRAM branches
foreach wrapper $wrappers {
  set net [add_net clk_sram_$wrapper]
  foreach iterm [dict get $sram_loads $wrapper] {
    move_load $iterm $net
  }
  lassign [centroid [dict get $sram_loads $wrapper]] x y
  set buffer [add_cell clkbuf_sram_$wrapper $clock_branch_cell $x $y]
  [$buffer findITerm X] connect $net

  if {[dict exists $sram_falling $wrapper]} {
    set falling [add_net clk_sram_${wrapper}_n]
    foreach iterm [dict get $sram_falling $wrapper] {
      move_load $iterm $falling
    }
    lassign [centroid [dict get $sram_falling $wrapper]] x y
    set inverter [add_cell clkinv_sram_$wrapper $clock_inverter_cell $x $y]
    [$inverter findITerm Y] connect $falling
    dict lappend branch_loads [region_of [$inverter findITerm A]] [$inverter findITerm A]
  }

  dict lappend branch_loads [region_of [$buffer findITerm A]] [$buffer findITerm A]
}

# Trunk. The pin stands over the gap between the first two store columns,
# so the entry buffer sits where that gap meets the band below the store
# row, and the root in the middle of that band. The root drives four spine
# repeaters: one over each outer SRAM column in its own band, and one at the
# foot of each gap between bank columns in the other band, so that no trunk
# net crosses an SRAM row. A region inside the array hangs on the nearest
# driver in its own band, and an end region on the nearest of all. The first
# tree hung the ends on spines of their own and the upper regions on spines
# in the lower channel: the routes around the SRAM rows and the extra level
# put those regions 0.2 ns after the others on the extracted wires.
set gaps [lmap left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
  expr {($left + $macro_w + $right) / 2.0}
}]
proc nearest_of {value values} {
  set best ""
  foreach candidate $values {
    if {$best eq "" || abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}
set entry_x [nearest_of $entry_x $gaps]
set root_y $entry_y
set entry [add_cell clkbuf_entry $clock_trunk_cell $entry_x $entry_y]
[$entry findITerm A] connect $port_net
set root_x [expr {($array_x0 + $array_x1) / 2.0}]
set root [add_cell clkbuf_root $clock_trunk_cell $root_x $root_y]
set net [add_net clk_trunk_entry]
[$entry findITerm X] connect $net
[$root findITerm A] connect $net
set root_net [add_net clk_trunk_root]
[$root findITerm X] connect $root_net
set trunk_nets [list $port_net $net $root_net]
set trunk_cells [list $entry $root]
puts [format "clock: entry at %.0f %.0f um, root at %.0f %.0f um" $entry_x $entry_y $root_x $root_y]

set drivers [list [list $root_x $root_y $root_net]]
set spine_places {}
foreach column [list [lindex $column_x 0] [lindex $column_x end]] {
  lappend spine_places [list [expr {$column + $macro_w / 2.0}] $root_y]
}
foreach band $bands {
  if {$band != $root_y} {
    foreach gap $gaps {
      lappend spine_places [list $gap $band]
    }
  }
}
set index 0
foreach place $spine_places {
  lassign $place x y
  set spine [add_cell clkbuf_spine_$index $clock_trunk_cell $x $y]
  [$spine findITerm A] connect $root_net
  set net [add_net clk_spine_$index]
  [$spine findITerm X] connect $net
  lappend trunk_nets $net
  lappend trunk_cells $spine
  lappend drivers [list $x $y $net]
  puts [format "clock: spine %d at %.0f %.0f um" $index $x $y]
  incr index
}

proc nearest_driver {x y {band ""}} {
  set nearest ""
  foreach driver $::drivers {
    lassign $driver dx dy dnet
    if {$band ne "" && $dy != $band} {
      continue
    }
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $dnet]
    }
  }
  return [lindex $nearest 1]
}

set branch_nets [dict create]
foreach region $regions {
  if {[dict get $branch_loads $region] eq {}} {
    continue
  }
  set net [add_net clk_$region]
  foreach iterm [dict get $branch_loads $region] {
    move_load $iterm $net
  }
  lassign [centroid [dict get $branch_loads $region]] x y
  set branch [add_cell clkbuf_$region $clock_region_cell $x $y]
  [$branch findITerm X] connect $net
  lappend trunk_cells $branch
  dict set branch_nets $region $net

  if {[string match west* $region] || [string match east* $region]} {
    set feed [nearest_driver $x $y]
  } else {
    set feed [nearest_driver $x $y [nearest_band $y]]
  }
  [$branch findITerm A] connect $feed
  puts [format "clock: region %s branch at %.0f %.0f um on %s" $region $x $y [$feed getName]]
}
detailed_placement

# Trunk wiring: wide, double-spaced and on the upper layers, set ahead of
# the leaves so that the builder prices the trunk as it will be routed
set scaled {}
foreach layer $clock_trunk_layers {
  lappend scaled $layer *$clock_trunk_scale
}
create_ndr -name clock_trunk -width $scaled -spacing $scaled
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers [join $clock_trunk_layers -] [get_nets [$net getName]]
}

# Leaves, by plan: every net below the trunk gets levels of buffers (see
# flow/lib/buffer_tree.tcl). Clock gates, the SRAM branches and each
# region's ungated registers are trees of their own, built first; a
# region's tree takes each of them at the level whose delay matches the
# delay below it, and balancing delay sits at the roots of those trees,
# not as repeaters in the leaves.
# Nets below NET through buffers, inverters and gates. The pins where the
# walk ends are sinks, and with REGION given each is recorded as that
# region's.
proc nets_below {net {region ""}} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set cell [[$inst getMaster] getName]
    set output [$inst findITerm GCLK]
    if {$pin eq "A" && [string match *_inv_* $cell]} {
      set output [$inst findITerm Y]
    } elseif {$pin eq "A" && ([string match *_buf_* $cell] || [string match *_dlygate* $cell])} {
      set output [$inst findITerm X]
    } elseif {$pin ne "CLK" || $output eq "NULL"} {
      if {$region ne ""} {
        dict set ::sink_region [string map {\\ {}} [$inst getName]/$pin] $region
      }
      continue
    }
    set below [$output getNet]
    lappend found $below {*}[nets_below $below $region]
  }
  return $found
}

# Cells whose input pin starts a tree of its own: gates, and the SRAM
# branches' buffers and inverters
proc subtree_output {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set cell [[$inst getMaster] getName]
  if {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
    return [$inst findITerm GCLK]
  } elseif {$pin eq "A" && [string match *_inv_* $cell]} {
    return [$inst findITerm Y]
  } elseif {$pin eq "A" && [string match *_buf_* $cell]} {
    return [$inst findITerm X]
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock edge arrival at a pin: behind an inverter the edge arrives as a fall
proc edge_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

set fab_net [[$block findBTerm fab_clk] getNet]
set root_nets [concat [dict values $branch_nets] [list $fab_net]]

# Trees behind gates and in the SRAM branches.
# The registers that hang directly on a region's net get a branch buffer of
# their own at their centre, so that every group under a region, gated or
# not, starts at a root whose delay can be balanced.
set subtrees {}
foreach net $root_nets {
  set registers {}
  foreach iterm [loads_of $net] {
    set output [subtree_output $iterm]
    if {$output ne ""} {
      lappend subtrees $iterm
    } else {
      lappend registers $iterm
    }
  }
  if {$registers eq {}} {
    continue
  }
  set name [string map {\\ {} [ _ ] _ . _} [$net getName]]
  set register_net [add_net ${name}_registers]
  foreach iterm $registers {
    move_load $iterm $register_net
  }
  lassign [centroid $registers] x y
  set buffer [add_cell clkbuf_${name}_registers $clock_branch_cell $x $y]
  [$buffer findITerm X] connect $register_net
  [$buffer findITerm A] connect $net
  lappend trunk_cells $buffer
  lappend subtrees [$buffer findITerm A]
}
# A gate inside an SRAM branch (the wrapper's launch and output gates) is a
# root of its own below the branch's root; it is built too, and its parent
# takes it as one item beside the macro's pin and the free-running flops.
set pending $subtrees
while {$pending ne {}} {
  set root [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [[subtree_output $root] getNet]
  set items {}
  foreach iterm [loads_of $net] {
    if {[subtree_output $iterm] ne ""} {
      if {[wrapper_of [$iterm getInst]] eq ""} {
        error "clock: [[$iterm getInst] getName] lies behind another tree's root"
      }
      lappend pending $iterm
    }
    set level 0
    lappend items [list $iterm {*}[pin_xy $iterm] $level]
  }
  set inst [$root getInst]
  set limit $::clock_drive_limit_branch
  if {[$inst findITerm GCLK] ne "NULL"} {
    set limit $::clock_drive_limit_gate
  }
  build_levels $net $items $limit
}
detailed_placement

proc sinks_below {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set output [subtree_output $iterm]
    if {$output eq "" && [string match *_dlygate* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm X]
    }
    if {$output eq ""} {
      lappend found $iterm
    } else {
      lappend found {*}[sinks_below [$output getNet]]
    }
  }
  return $found
}

proc latest_below {net} {
  set latest -1e9
  foreach sink [sinks_below $net] {
    set latest [expr {max($latest, [edge_arrival [sta_pin $sink]])}]
  }
  return $latest
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [edge_arrival [sta_pin $iterm]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Registers under NET through its own levels, and the roots of the trees
# below it
proc direct_sinks {net} {
  set registers {}
  set roots {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[dict exists $::level_insts [$inst getName]]} {
      lassign [direct_sinks [[$inst findITerm X] getNet]] below_registers below_roots
      lappend registers {*}$below_registers
      lappend roots {*}$below_roots
    } elseif {[subtree_output $iterm] ne ""} {
      lappend roots $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [list $registers $roots]
}

# Takes the tree under NET apart again, back to its items
proc remove_levels {net} {
  if {![dict exists $::built [$net getName]]} {
    return
  }
  foreach entry [dict get $::built [$net getName]] {
    lassign $entry buffer group_net
    foreach iterm [loads_of $group_net] {
      move_load $iterm $net
    }
    dict unset ::level_insts [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $group_net
  }
  dict unset ::built [$net getName]
}

proc region_items {net levels} {
  set items {}
  foreach iterm [loads_of $net] {
    set level 0
    if {[dict exists $levels $iterm]} {
      set level [dict get $levels $iterm]
    }
    lappend items [list $iterm {*}[pin_xy $iterm] $level]
  }
  return $items
}

proc root_limit {net} {
  if {$net eq $::fab_net} {
    return $::clock_drive_limit_port
  }
  return $::clock_drive_limit_branch
}

# Region trees and fab_clk, twice. The first pass takes each gate and SRAM
# branch at a level from the delay below its output and one stage for the
# root cell. The second takes it where the first pass's levels arrive
# earlier than the tree's registers by the delay below its input, now
# measured with the input slew that the tree gives.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Inside an SRAM branch, the pins that hang on the branch's own net (the
# macro's clock, the free-running request and read flops) arrive a gate and
# its levels ahead of the launch and output registers. Each such pin gets a
# delay cell at a time (pad_cell_for), until it is
# within the pad threshold of the branch's latest gated group.
# The slowest delay cell whose step fits a gap
proc pad_cell_for {gap} {
  set chosen [lindex $::clock_pad_cells end-1]
  foreach {cell step} $::clock_pad_cells {
    if {$step <= $gap} {
      return $cell
    }
  }
  return $chosen
}

set sram_nets {}
foreach wrapper $wrappers {
  foreach suffix {{} _n} {
    set net [$block findNet clk_sram_${wrapper}$suffix]
    if {$net ne "NULL"} {
      lappend sram_nets $net
    }
  }
}
set sram_padded 0
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  set added_now 0
  foreach net $sram_nets {
    lassign [direct_sinks $net] registers roots
    if {$roots eq {}} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap root $roots {mean_arrival [sinks_below [[subtree_output $root] getNet]]}]]
    foreach pin $registers {
      set gap [expr {$latest - [edge_arrival [sta_pin $pin]]}]
      if {$gap < $clock_pad_threshold} {
        continue
      }
      set input_net [$pin getNet]
      set name [string map {\\ {} [ _ ] _ . _ / _} "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
      lassign [pin_xy $pin] x y
      set delay [add_cell clkbuf_pad_${name}_$round [pad_cell_for $gap] $x $y]
      set pad_net [add_net clk_pad_${name}_$round]
      $pin disconnect
      [$delay findITerm A] connect $input_net
      [$delay findITerm X] connect $pad_net
      $pin connect $pad_net
      dict set level_insts [$delay getName] pad
      incr added_now
      incr sram_padded
    }
  }
  puts "clock: SRAM branch round $round put $added_now delay cells in front of early pins"
  if {$added_now == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

set first_levels [dict create]
foreach root $subtrees {
  set output [subtree_output $root]
  set delay [expr {[latest_below [$output getNet]] - [edge_arrival [sta_pin $output]] + $clock_stage_delay}]
  dict set first_levels $root [expr {max(0, round($delay / $clock_stage_delay))}]
}
foreach net $root_nets {
  build_levels $net [region_items $net $first_levels] [root_limit $net]
}
detailed_placement
estimate_parasitics -placement

for {set pass 0} {$pass < $clock_level_passes} {incr pass} {
  set second_levels [dict create]
  foreach net $root_nets {
    set chosen [dict create]
    set arrivals [dict create top [mean_arrival [loads_of $net]]]
    set level_pins [dict create]
    if {[dict exists $built [$net getName]]} {
      foreach entry [dict get $built [$net getName]] {
        lassign $entry buffer group_net level
        if {$level ne "drive"} {
          dict lappend level_pins $level [$buffer findITerm A]
        }
      }
    }
    dict for {level pins} $level_pins {
      dict set arrivals $level [mean_arrival $pins]
    }
    lassign [direct_sinks $net] registers roots
    set delays [dict create]
    foreach root $roots {
      dict set delays $root [expr {[mean_arrival [sinks_below [[subtree_output $root] getNet]]] \
        - [edge_arrival [sta_pin $root]]}]
    }
    if {$registers ne {}} {
      set target [mean_arrival $registers]
      dict set arrivals 0 $target
    } else {
      set target [expr {[dict get $arrivals top] + [tcl::mathfunc::max {*}[dict values $delays]]}]
    }
    dict for {root delay} $delays {
      set best top
      dict for {level arrival} $arrivals {
        if {abs($arrival + $delay - $target) < abs([dict get $arrivals $best] + $delay - $target)} {
          set best $level
        }
      }
      dict set second_levels $root $best
      dict lappend chosen $best [format %.2f $delay]
    }
    puts "clock: [$net getName] levels [lsort -dictionary [dict keys $arrivals]] arrive [dict map {k v} $arrivals {format %.3f $v}]"
    puts "clock: [$net getName] trees taken at levels $chosen"
    unset chosen
    puts [format "clock: %s aims at %.3f ns, %d registers, %d trees below gates and SRAM branches" \
      [$net getName] $target [llength $registers] [llength $roots]]
    remove_levels $net
    set levels [build_levels $net [region_items $net $second_levels] [root_limit $net]]
    puts "clock: [$net getName] has $levels levels below it"
  }
  set first_levels $second_levels
  detailed_placement
  estimate_parasitics -placement
}

# Groups balanced at their roots: within each region, a group whose
# registers arrive early, on average, against the region's latest group
# gets one delay cell at a time (pad_cell_for) in front of its root.
set padded 0
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  set added_now 0
  foreach net $root_nets {
    set means [dict create]
    foreach root [lindex [direct_sinks $net] 1] {
      dict set means $root [mean_arrival [sinks_below [[subtree_output $root] getNet]]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {root mean} $means {
      set gap [expr {$latest - $mean}]
      if {$gap < $clock_pad_threshold} {
        continue
      }
      set input_net [$root getNet]
      set name [string map {\\ {} [ _ ] _ . _} [[$root getInst] getName]]
      incr padded
      lassign [pin_xy $root] x y
      set delay [add_cell clkbuf_pad_${name}_$round [pad_cell_for $gap] $x $y]
      set pad_net [add_net clk_pad_${name}_$round]
      $root disconnect
      [$delay findITerm A] connect $input_net
      [$delay findITerm X] connect $pad_net
      $root connect $pad_net
      dict set level_insts [$delay getName] pad
      incr added_now
    }
  }
  puts "clock: round $round put $added_now delay buffers in front of early groups"
  if {$added_now == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Regions balanced at the trunk on estimated wires; the global route trims
# the balance again
source flow/lib/clock_balance.tcl
source scripts/check_clock_tree.tcl
balance_regions [clock_regions] $clock_delay_cell 32 0 {
  detailed_placement
  estimate_parasitics -placement
}
set_dont_touch [concat [lmap cell $trunk_cells {$cell getName}] [dict keys $level_insts]]

# Electrical repair behind the tree, and a check that the scan enable
# still reaches every flop through its planned tree
estimate_parasitics -placement
repair_log repair_design -cap_margin $repair_cap_margin -slew_margin $repair_slew_margin
set scan_en_net [[$block findBTerm scan_en] getNet]
set widest 0
foreach net [concat [list $scan_en_net] [nets_below $scan_en_net]] {
  set widest [expr {max($widest, [llength [loads_of $net]])}]
}
if {$widest > $clock_fanout} {
  error "scan_en drives $widest pins from one net"
}
puts "clock: scan_en tree, at most $widest loads a net"

# Timing repair behind the tree: setup only where an end misses
detailed_placement
estimate_parasitics -placement
if {1e9 * [sta::worst_slack_cmd max] < $setup_margin} {
  repair_log repair_timing -setup -setup_margin $setup_margin
}
repair_log repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros

estimate_parasitics -placement
report_stage 4_cts
report_corners $flow_out/4_cts.rpt
report_clock_sinks $flow_out/4_cts_clock.rpt
save_stage 4_cts
