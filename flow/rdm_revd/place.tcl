# Placement of revision D: global placement, scan chains, repair, legal placement

source flow/lib/setup.tcl
load_stage 2_pdn

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The placer's own timing repair would stay in the netlist and buffer the
# reset, scan enable and tie nets before their trees are built: it is taken
# out again once placement has converged.
repair_log global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

source flow/lib/scan_stitch.tcl
source flow/lib/buffer_tree.tcl

# Reset synchronizers beside their reset pins, so that the raw ports run
# short wires: the core clock's at core_rst_n, the fabric clock's at fab_rst_n
proc synchronizer_cells {name} {
  set block [ord::get_db_block]
  set released [$block findInst "$name.released\$_DFF_PN0_"]
  if {$released eq "NULL"} {
    error "no reset synchronizer $name"
  }
  set cells [list [$block findInst "$name.meta\$_DFF_PN0_"] $released]
  foreach iterm [loads_of [[$released findITerm Q] getNet]] {
    if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] != 3} {
    error "reset synchronizer $name: [llength $cells] cells, not meta, released and the test mux"
  }
  return $cells
}

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set inset [expr {round($reset_pin_inset * $dbu)}]
foreach {port names} $reset_synchronizers {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]
  foreach name $names {
    foreach inst [synchronizer_cells $name] {
      $inst setLocation $x $y
    }
  }
}
detailed_placement

# Every endpoint is constrained once the scan inputs are connected
check_setup -verbose

# Tie cells beside their loads
repair_log repair_tie_fanout

# Spares, where the block plans them with its placement
if {[info exists spare_plan]} {
  source flow/rdm_revd/spares.tcl
}

# Electrical repair. The reset ports reach synchronizers at both ends of
# the block: each port's buffer is a buf_16 on the upper layers, kept from
# later repair, which would otherwise chain small buffers along the wire for
# slew, and sign-off wants a buffer on every port that switches.
estimate_parasitics -placement
repair_log buffer_ports
proc size_reset_port_buffers {} {
  foreach port [dict keys $::reset_synchronizers] {
    foreach iterm [loads_of [[$::block findBTerm $port] getNet]] {
      set inst [$iterm getInst]
      if {[string match *_buf_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $::reset_port_cell]
        set net [[$inst findITerm X] getNet]
        set_net_routing -layers [join $::reset_port_layers -] [get_nets [$net getName]]
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [$net getName]]
      }
    }
  }
}
repair_log size_reset_port_buffers

# Reset and scan enable trees, built ahead of electrical repair so that it
# finds them within every limit. Buffers that synthesis put on these nets
# are taken out first. The port buffers leave scan_en alone, since it is
# held by case analysis.
proc absorb_buffers {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![string match *_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set below [[$inst findITerm X] getNet]
    absorb_buffers $below
    foreach load [loads_of $below] {
      move_load $load $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    incr ::absorbed
  }
}

set tree_nets {}
set tree_insts {}
set absorbed 0
foreach name [concat {*}[dict values $reset_synchronizers]] {
  set net [[[lindex [synchronizer_cells $name] 2] findITerm X] getNet]
  absorb_buffers $net
  set items [lmap iterm [loads_of $net] {list $iterm {*}[pin_xy $iterm] 0}]
  if {[llength $items] > $reset_fanout} {
    set levels [build_levels $net $items $reset_drive_limit reset]
    puts "reset: $name drives [llength $items] pins through $levels levels"
    lappend tree_nets $net
  }
}
foreach port $reset_port_trees {
  foreach iterm [loads_of [[$block findBTerm $port] getNet]] {
    set net [[[$iterm getInst] findITerm X] getNet]
    unset_dont_touch [get_nets [$net getName]]
    absorb_buffers $net
    set items [lmap iterm [loads_of $net] {list $iterm {*}[pin_xy $iterm] 0}]
    set levels [build_levels $net $items $reset_drive_limit reset]
    puts "reset: $port drives [llength $items] pins through $levels levels"
    lappend tree_nets $net
  }
}
set net [[$block findBTerm scan_en] getNet]
absorb_buffers $net
set items [lmap iterm [loads_of $net] {list $iterm {*}[pin_xy $iterm] 0}]
set levels [build_levels $net $items $scan_drive_limit scan]
puts "scan: scan_en drives [llength $items] pins through $levels levels"
puts "trees: $absorbed earlier buffers taken out"
lappend tree_nets $net
dict for {root entries} $built {
  foreach entry $entries {
    lassign $entry buffer group_net
    lappend tree_nets $group_net
    lappend tree_insts [$buffer getName]
  }
}
set_dont_touch [get_cells $tree_insts]
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
detailed_placement

repair_log repair_design -cap_margin $repair_cap_margin -slew_margin $repair_slew_margin

# Electrical repair leaves one tie cell on every tied SRAM pin (about 150 a
# macro: BIST inputs, unused data and mask bits). Neighbouring pins of one
# macro share a tie cell instead, up to the Liberty fanout limit and within a
# short span, so no constant net grows long enough to reach the slew limit.
# The shared nets are kept from later repair.
set block [ord::get_db_block]
set tied [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match *_tie* $cell]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  if {![[[$load getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$load getAvgXY] found x y
  dict lappend tied "[[$load getInst] getName] $cell" [list $x $inst $load]
}
set dbu [$block getDbUnitsPerMicron]
set span [expr {round($tie_share_span * $dbu)}]
set removed 0
set kept {}
dict for {key pins} $tied {
  set group {}
  foreach pin [concat [lsort -integer -index 0 $pins] {{}}] {
    if {$group ne {} && ($pin eq {} || [llength $group] == $tie_share_fanout
        || [lindex $pin 0] - [lindex $group 0 0] > $span)} {
      set keeper [lindex $group [expr {[llength $group] / 2}] 1]
      foreach iterm [$keeper getITerms] {
        if {[$iterm isOutputSignal]} {
          set shared [$iterm getNet]
        }
      }
      foreach member $group {
        lassign $member x inst load
        if {$inst eq $keeper} {
          continue
        }
        set old [$load getNet]
        $load disconnect
        $load connect $shared
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        incr removed
      }
      lappend kept [$shared getName]
      set group {}
    }
    if {$pin ne {}} {
      lappend group $pin
    }
  }
}
if {$kept ne {}} {
  set_dont_touch [get_nets $kept]
}
puts "ties: [llength $kept] tie cells serve the tied SRAM pins, $removed removed"
detailed_placement

# Setup repair waits for the clock tree. On ideal clocks the scan inputs of
# the falling-edge SRAM registers read 2.9 ns short, which the tree's
# latency makes good, and repair for them resized 3,333 cells and added
# 827 on paths that met.
detailed_placement
check_placement -verbose
check_macros

# Checks and results
estimate_parasitics -placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_stage 3_place

save_stage 3_place
write_verilog $flow_out/3_place.v
