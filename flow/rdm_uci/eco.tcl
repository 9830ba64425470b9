# Functional ECO of rdm on release 1.1's final database: the changed registers'
# fan-in cones from the patched synthesis, placed and routed in place

source flow/lib/setup.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# The router follows every edit from here on
remove_fillers
global_route -start_incremental

# Settings of the ECO
# New loads join a tree net only below the Liberty fanout limit, and tie
# cells are shared as the flow shares them.
set tree_fanout 8
set tie_fanout $tie_share_fanout
set tie_reach [expr {50 * $dbu}]
set twins [dict create {*}$scan_flops]
set eco_place_passes 20
# A new load joins a planned leaf within this reach, or a planned leaf whose
# registers all went within the longer one
set leaf_reach [expr {60 * $dbu}]
set empty_leaf_reach [expr {300 * $dbu}]
# New clock leaves are one size up from the planned leaves' buf_2, as their
# registers come from spread cones rather than from one placed group
set new_leaf_cell sg13g2_buf_4
# A new leaf's registers lie within this distance of the first of them, and
# a new branch's leaves within the longer one, to keep clock slew in hand
set leaf_span [expr {120 * $dbu}]
set branch_span [expr {2000 * $dbu}]

# Start state, for the change count
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc fail {message} {
  error "functional ECO: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "instance [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_iterms {net} {
  lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Tree nets carry dont_touch from the flow, which also bars a new load
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc disconnect_kept {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

proc destroy_inst {inst} {
  foreach iterm [$inst getITerms] {
    disconnect_kept $iterm
  }
  odb::dbInst_destroy $inst
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]
}

# Net of a reference from the patch. A port is taken behind its port buffer,
# as the logic of the layout takes it. Constants come back as markers.
proc reference_net {reference} {
  set block [ord::get_db_block]
  if {[dict exists $reference old]} {
    lassign [dict get $reference old] name pin
    set net [[find_iterm [find_inst $name] $pin] getNet]
    if {$net eq "NULL"} {
      fail "pin $name/$pin is unconnected"
    }
    return $net
  }
  if {[dict exists $reference port]} {
    set name [dict get $reference port]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no port $name"
    }
    set net [$bterm getNet]
    set loads [load_iterms $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    return $net
  }
  if {[dict exists $reference new]} {
    return [new_net [dict get $reference new]]
  }
  if {[dict exists $reference new_register]} {
    lassign [dict get $reference new_register] name pin
    return [[find_iterm [find_inst $name] $pin] getNet]
  }
  if {[dict exists $reference const]} {
    return "const[dict get $reference const]"
  }
  fail "unknown reference $reference"
}

# Pins that join a tree (clock, reset, scan enable) once their cell is placed,
# and pins that take a tie cell
set tree_joins {}
set tie_joins {}

proc join_pin {iterm net} {
  if {[string match const* $net]} {
    lappend ::tie_joins [list $iterm [string index $net end]]
    return
  }
  set pin [[$iterm getMTerm] getName]
  if {$pin in {CLK RESET_B SCE}} {
    lappend ::tree_joins [list $iterm $net]
    return
  }
  connect_kept $iterm $net
}

# ==== registers ====

set added_registers {}
foreach entry [dict get $patch added_registers] {
  set name [dict get $entry name]
  set master [dict get $entry master]
  if {[dict exists $twins $master]} {
    set master [dict get $twins $master]
  }
  # Flattened names keep their brackets escaped in the database, as the
  # released registers' names do, so that parasitics and timing find them
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    fail "register $name ($master) could not be created"
  }
  [find_iterm $inst Q] connect [new_net "eco_q_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  lappend added_registers $inst
}
foreach entry [dict get $patch added_registers] inst $added_registers {
  dict for {pin reference} [dict get $entry pins] {
    join_pin [find_iterm $inst $pin] [reference_net $reference]
  }
}

# ==== cones ====

set added_cells {}
dict for {name cell} [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    fail "no cell [dict get $cell master]"
  }
  lappend added_cells [odb::dbInst_create $block $master $name]
}
dict for {name cell} [dict get $patch cells] {
  set inst [$block findInst $name]
  dict for {pin reference} [dict get $cell pins] {
    join_pin [find_iterm $inst $pin] [reference_net $reference]
  }
}

# Changed inputs of kept registers, gates and macros take their new source
set changed_sinks 0
foreach entry [dict get $patch changed_sinks] {
  set owner [dict get $entry owner]
  if {$owner eq "<port>"} {
    fail "output port [dict get $entry pin] changes, which this ECO does not handle"
  }
  set iterm [find_iterm [find_inst $owner] [dict get $entry pin]]
  set net [reference_net [dict get $entry source]]
  disconnect_kept $iterm
  join_pin $iterm $net
  incr changed_sinks
}

# ==== removed registers, spliced out of their scan chains ====

proc scan_successor {inst} {
  set net [[find_iterm $inst Q] getNet]
  foreach iterm [load_iterms $net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

set removed_registers 0
foreach name [dict get $patch removed_registers] {
  set inst [find_inst $name]
  set successor [scan_successor $inst]
  set scan_net [[find_iterm $inst SCD] getNet]
  if {$successor ne ""} {
    disconnect_kept $successor
    connect_kept $successor $scan_net
  } else {
    fail "removed register $name ends a scan chain"
  }
  destroy_inst $inst
  incr removed_registers
}

# ==== dead logic ====

# Cells whose outputs nothing reads any more go, repair and hold buffers
# included. Registers stay (the patched synthesis keeps every register it
# names), and so do the clock tree and the planned reset and scan enable
# trees, whose cells the flow marked dont_touch.
proc sweep_dead {} {
  set block [ord::get_db_block]
  set swept {}
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      set cell [$master getName]
      if {[regexp {_(s?df|sdf|slgcp|lgcp|fill|decap|antenna)} $cell] || [$inst isDoNotTouch]
          || [regexp {^(clkbuf_|eco_clkbuf_)} [$inst getName]]} {
        continue
      }
      set outputs [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
      if {$outputs eq {}} {
        continue
      }
      set read 0
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] || [llength [load_iterms $net]]} {
          set read 1
        }
      }
      if {!$read} {
        lappend swept [list [$inst getName] $cell]
        set nets [lmap iterm $outputs {$iterm getNet}]
        destroy_inst $inst
        foreach net $nets {
          if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
        set again 1
      }
    }
  }
  return $swept
}
set swept [sweep_dead]
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "functional ECO: [llength $added_registers] registers and [llength $added_cells] cells added,\
  $changed_sinks inputs reconnected, $removed_registers registers and [llength $swept] dead cells removed"

# ==== first places ====

# A new cell starts at the mean of its placed neighbours; cells that only new
# cells reach are placed once those are. Then every new cell moves to the mean
# of its nets' centres, new cells included, a few times over, which pulls the
# chains of new logic straight between the kept cells they join.
proc neighbour_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # Each net pulls once, from the mean of its other placed pins
    set net_x 0.0
    set net_y 0.0
    set pins 0
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      set net_x [expr {$net_x + $x}]
      set net_y [expr {$net_y + $y}]
      incr pins
    }
    if {$pins} {
      lappend xs [expr {$net_x / $pins}]
      lappend ys [expr {$net_y / $pins}]
    }
  }
  if {$xs eq {}} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set new_cells [concat $added_registers $added_cells]
set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set mean [neighbour_mean $inst]
    if {$mean eq {}} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$mean
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] new cells have no placed neighbour"
}
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach inst $new_cells {
    $inst setLocation {*}[neighbour_mean $inst]
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# ==== tree leaves ====

# The nets of a tree: the root and every net behind a buffer chain from it
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [load_iterms [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[output_iterm $inst] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# A reset or scan enable pin joins the nearest leaf of its tree with room
# under the fanout limit; with none in reach, a copy of the nearest leaf's
# buffer is added on the nearest net that drives leaves and has room.
set tree_buffers {}
proc join_tree {iterm root} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  set nearest ""
  set nearest_distance 0
  set parent ""
  set parent_distance 0
  foreach net [tree_nets $root] {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      continue
    }
    set reach [distance $driver $x $y]
    set room [expr {[llength [load_iterms $net]] < $::tree_fanout}]
    if {[drives_registers $net]} {
      if {$nearest eq "" || $reach < $nearest_distance} {
        set nearest $driver
        set nearest_distance $reach
      }
      if {$room && $reach <= $::leaf_reach && ($best eq "" || $reach < $best_distance)} {
        set best $net
        set best_distance $reach
      }
    } elseif {$room && ($parent eq "" || $reach < $parent_distance)} {
      foreach load [load_iterms $net] {
        set child [$load getInst]
        if {[is_buffer $child] && [drives_registers [[output_iterm $child] getNet]]} {
          set parent $net
          set parent_distance $reach
          break
        }
      }
    }
  }
  if {$best ne ""} {
    connect_kept $iterm $best
    return
  }
  if {$nearest eq "" || $parent eq ""} {
    fail "no room on the tree of [$root getName] near [$inst getName]"
  }
  set tree [dict get {RESET_B rst SCE scan} [[$iterm getMTerm] getName]]
  set copy [odb::dbInst_create [ord::get_db_block] [$nearest getMaster] "eco_${tree}buf_leaf_[llength $::tree_buffers]"]
  set net [new_net "eco_${tree}_leaf_[llength $::tree_buffers]"]
  connect_kept [find_iterm $copy A] $parent
  connect_kept [output_iterm $copy] $net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend ::tree_buffers $copy
  connect_kept $iterm $net
}

# Leaves drive flip-flops; a net into a clock gate or an SRAM is no leaf
proc drives_registers {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [load_iterms $net] {
    if {[regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The scan enable of a new register comes from the scan_en tree
set scan_enable [reference_net [dict create port scan_en]]
foreach inst $added_registers {
  lappend tree_joins [list [find_iterm $inst SCE] $scan_enable]
}
# Resets and scan enables join their trees one by one. Clock pins first join
# a planned leaf with room nearby; the rest are grouped by place, eight at
# most, and each group gets a new leaf buffer. The new leaves hang, eight at
# most, on new branch buffers, which hang where the planned branches do: on
# the net that drives the nearest planned leaf's branch. A new group so sits
# at the depth of the planned groups around it.
proc driver_inst {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Planned leaves whose registers all went take new registers first, up to
# their former reach, so that no tree buffer is left without sinks
set empty_leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [is_buffer $inst]} {
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL" && [llength [load_iterms $net]] == 0} {
      lappend empty_leaves $net
    }
  }
}
set clock_roots [dict create]
set clock_left [dict create]
set tree_cache [dict create]
foreach entry $tree_joins {
  lassign $entry iterm root
  if {[[$iterm getMTerm] getName] ne "CLK"} {
    join_tree $iterm $root
    continue
  }
  set inst [$iterm getInst]
  dict set clock_roots [$inst getName] $root
  lassign [$inst getLocation] x y
  set joined 0
  if {![dict exists $tree_cache $root]} {
    dict set tree_cache $root [tree_nets $root]
  }
  set nets [dict get $tree_cache $root]
  foreach net $empty_leaves {
    if {[llength [load_iterms $net]] < $tree_fanout && [distance [driver_inst $net] $x $y] <= $empty_leaf_reach
        && [lsearch -exact $nets $net] >= 0} {
      connect_kept $iterm $net
      set joined 1
      break
    }
  }
  foreach net [expr {$joined ? {} : $nets}] {
    if {![drives_registers $net] || [llength [load_iterms $net]] >= $tree_fanout} {
      continue
    }
    set driver [lindex [lmap pin [$net getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0]
    if {$driver ne "" && [distance [$driver getInst] $x $y] <= $leaf_reach} {
      connect_kept $iterm $net
      set joined 1
      break
    }
  }
  if {!$joined} {
    dict lappend clock_left [$root getName] $iterm
  }
}

proc centre {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Greedy groups of at most n within a span: the westmost item left and its
# nearest
proc groups_by_place {insts n span} {
  set left [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[$inst getLocation]}]]
  set groups {}
  while {[llength $left]} {
    lassign [lindex $left 0] seed x y
    set near [lsort -integer -index 3 [lmap item $left {
      lassign $item inst ix iy
      list $inst $ix $iy [expr {abs($ix - $x) + abs($iy - $y)}]
    }]]
    set near [lmap item $near {if {[lindex $item 3] <= $span} {set item} else break}]
    set group [lmap item [lrange $near 0 [expr {$n - 1}]] {lindex $item 0}]
    lappend groups $group
    set left [lmap item $left {if {[lindex $item 0] in $group} continue else {set item}}]
  }
  return $groups
}

set clock_branches 0
dict for {root_name iterms} $clock_left {
  set root [$block findNet $root_name]
  set flops [lmap iterm $iterms {$iterm getInst}]
  set leaf_groups [groups_by_place $flops $tree_fanout $leaf_span]
  set leaf_buffers {}
  foreach group $leaf_groups {
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $new_leaf_cell] "eco_clkbuf_leaf_[llength $tree_buffers]"]
    set net [new_net "eco_clk_leaf_[llength $tree_buffers]"]
    connect_kept [output_iterm $leaf] $net
    foreach flop $group {
      connect_kept [find_iterm $flop CLK] $net
    }
    $leaf setLocation {*}[centre $group]
    $leaf setPlacementStatus PLACED
    lappend tree_buffers $leaf
    lappend leaf_buffers $leaf
  }
  foreach group [groups_by_place $leaf_buffers $tree_fanout $branch_span] {
    lassign [centre $group] x y
    # The planned leaves by distance from the group; the first whose branch
    # buffer's input net has room takes the new branch, else the first whose
    # branch net itself has room
    set planned {}
    foreach net [tree_nets $root] {
      set driver [driver_inst $net]
      if {$driver eq "" || [string match eco_* [$driver getName]] || ![drives_registers $net]} {
        continue
      }
      lappend planned [list $driver [distance $driver $x $y]]
    }
    set planned [lsort -integer -index 1 $planned]
    set parent ""
    foreach level {above beside} {
      foreach item $planned {
        set nearest [lindex $item 0]
        set branch_net [[find_iterm $nearest A] getNet]
        set branch [driver_inst $branch_net]
        if {$branch eq "" || ![is_buffer $branch]} {
          continue
        }
        set candidate [expr {$level eq "above" ? [[find_iterm $branch A] getNet] : $branch_net}]
        if {[llength [load_iterms $candidate]] < $tree_fanout} {
          set parent $candidate
          break
        }
      }
      if {$parent ne ""} {
        break
      }
    }
    if {$parent eq ""} {
      fail "no room on the tree of $root_name for a new branch"
    }
    set new_branch [odb::dbInst_create $block [$branch getMaster] "eco_clkbuf_branch_$clock_branches"]
    set net [new_net "eco_clk_branch_$clock_branches"]
    connect_kept [find_iterm $new_branch A] $parent
    connect_kept [output_iterm $new_branch] $net
    foreach leaf $group {
      connect_kept [find_iterm $leaf A] $net
    }
    $new_branch setLocation $x $y
    $new_branch setPlacementStatus PLACED
    lappend tree_buffers $new_branch
    incr clock_branches
    puts "functional ECO: clock branch [$new_branch getName] ([[$branch getMaster] getName]) on [$parent getName] with [llength $group] new leaves"
  }
}

# New tree cells and nets are kept from repair, as the planned ones are
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
  [[output_iterm $buffer] getNet] setDoNotTouch 1
}

# ==== tie cells ====

set tie_cells {}
foreach entry $tie_joins {
  lassign $entry iterm value
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set net [[find_iterm $inst $pin] getNet]
    if {$net eq "NULL" || [llength [load_iterms $net]] >= $tie_fanout} {
      continue
    }
    set reach [distance $inst $x $y]
    if {$reach <= $tie_reach && ($best eq "" || $reach < $best_distance)} {
      set best $net
      set best_distance $reach
    }
  }
  if {$best eq ""} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_[llength $tie_cells]"]
    set best [new_net "eco_tie_net_[llength $tie_cells]"]
    connect_kept [find_iterm $tie $pin] $best
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend tie_cells $tie
  }
  connect_kept $iterm $best
}

# ==== scan chains ====

# A new register follows the nearest old register of the same clock tree
# (below the same gate, or on the ungated tree) that has a successor in its
# chain
set scan_cells [dict values $twins]
set tree_registers [dict create]
foreach inst $added_registers {
  set root [dict get $clock_roots [$inst getName]]
  if {![dict exists $tree_registers $root]} {
    set found {}
    foreach net [tree_nets $root] {
      foreach iterm [load_iterms $net] {
        set other [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$other getMaster] getName] in $scan_cells
            && ![string match eco_* [$net getName]] && [lsearch -exact $added_registers $other] < 0} {
          lappend found $other
        }
      }
    }
    dict set tree_registers $root $found
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other [dict get $tree_registers $root] {
    set reach [distance $other $x $y]
    if {($best eq "" || $reach < $best_distance) && [scan_successor $other] ne ""} {
      set best $other
      set best_distance $reach
    }
  }
  if {$best eq ""} {
    fail "no scan register on the clock tree of [$inst getName]"
  }
  set successor [scan_successor $best]
  set q_net [[find_iterm $best Q] getNet]
  disconnect_kept $successor
  connect_kept $successor [[find_iterm $inst Q] getNet]
  connect_kept [find_iterm $inst SCD] $q_net
}

# Every input of every new cell is connected
foreach inst [concat $added_registers $added_cells $tree_buffers $tie_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# ==== placement, the kept cells locked ====

set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend moving $inst
  }
}
detailed_placement
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $state 2]
  }
}
check_placement -verbose

save_stage 1_place

# ==== routing of the changed nets ====

set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $start_cells $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach entry [concat $tree_joins $tie_joins] {
  set net [[lindex $entry 0] getNet]
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] 1
  }
}
foreach entry [dict get $patch changed_sinks] {
  set net [[find_iterm [find_inst [dict get $entry owner]] [dict get $entry pin]] getNet]
  dict set changed_nets [$net getName] 1
}
# Nets that lost a load to a removed register or a swept cell
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] > 1} {
    dict set changed_nets [$net getName] 1
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "functional ECO: [llength $moving] cells placed, [dict size $changed_nets] nets routed again"
global_route -end_incremental -congestion_iterations $route_congestion_iterations
detailed_route -output_drc $flow_out/1_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 1_route

# Counts against the start
set report [open $flow_out/1_route_change.rpt w]
puts $report "registers added [llength $added_registers]"
puts $report "cone cells added [llength $added_cells]"
puts $report "tree leaf buffers added [llength $tree_buffers]"
puts $report "tie cells added [llength $tie_cells]"
puts $report "inputs reconnected $changed_sinks"
puts $report "registers removed $removed_registers"
puts $report "dead cells removed [llength $swept]"
foreach entry $swept {
  puts $report "  removed [lindex $entry 0] [lindex $entry 1]"
}
puts $report "nets routed again [dict size $changed_nets]"
puts $report "router violations $violations"
close $report
if {$violations > 0} {
  error "the functional ECO left $violations router violations"
}
