# Revision D's moves ahead of the round's repair, on the extracted wires:
# revision C's buffers beside long x1 drivers, the clock regions and groups
# trimmed again, since the timing ECO's own reroute moved the regions apart
# by up to 0.1 ns, and each clock's root chosen against revision B's mean
# clock arrivals.

source flow/rdm_revc/round_drivers.tcl

# Tie cells of the logic: neighbouring pins held by tie cells of one kind
# share one, up to tie_share_fanout pins within tie_share_span, as the tied
# SRAM pins do after placement. Repair left a tie cell for one to three pins
# in about 200 places; on the routed layout the sharing changes no path that
# timing sees and takes back cell area for the bar (run r36). Spares keep
# their own ties.
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $cell] || [string match spare* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $loads] >= $tie_share_fanout
      || [lsearch -exact [lmap load $loads {[[$load getInst] getMaster] isBlock}] 1] >= 0} {
    continue
  }
  lassign [$output getAvgXY] found x y
  dict lappend tie_groups $cell [list $x $y $inst $net $loads]
}
set span [expr {round($tie_share_span * $dbu)}]
set tie_removed 0
dict for {cell entries} $tie_groups {
  set open {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x y inst net loads
    set joined 0
    foreach keeper $open {
      lassign $keeper keeper_x keeper_y keeper_inst keeper_net
      if {$x - $keeper_x > $span || abs($y - $keeper_y) > $span} {
        continue
      }
      if {[llength [$keeper_net getITerms]] - 1 + [llength $loads] > $tie_share_fanout} {
        continue
      }
      # The round keeps cells off its margins from change, ties' loads too
      foreach load $loads {
        set load_inst [$load getInst]
        set kept [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $load disconnect
        $load connect $keeper_net
        $load_inst setDoNotTouch $kept
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr tie_removed
      set joined 1
      break
    }
    if {!$joined} {
      lappend open [list $x $y $inst $net]
      set open [lmap keeper $open {expr {$x - [lindex $keeper 0] <= $span ? $keeper : [continue]}}]
    }
  }
}
puts "ties: $tie_removed tie cells of the logic joined a neighbour's"

source flow/lib/clock_balance.tcl
trim_regions [clock_regions] $clock_delay_cell $clock_delay_step

# Mean clock arrivals against revision B's
# The timing models count from an ideal edge at each clock pin. While the
# means are read here the clock ports take a tie cell as their driving cell,
# which has no arc for the timer to take, so the edge at the pin is ideal as
# in the models. Only the slow and fast corners are loaded.
set clocks [dict keys $clock_reference_means]
set_driving_cell -lib_cell sg13g2_tiehi -pin L_HI [get_ports $clocks]
foreach clock $clocks {
  if {[get_property [get_ports $clock] slew_max] != 0} {
    error "clock: $clock keeps the slew of a driving cell at its pin"
  }
}

proc reference_gaps {clock} {
  set gaps {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    lappend gaps [expr {$mean - [dict get $::clock_reference_means $clock $corner]}]
  }
  return $gaps
}

proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

proc first_buffer {clock} {
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] != 1} {
    error "clock: $clock drives [llength $loads] pins, not one buffer"
  }
  return [[lindex $loads 0] getInst]
}

proc swap_root_cell {inst cell} {
  if {[[$inst getMaster] getName] eq $cell} {
    return
  }
  unset_dont_touch [get_cells [$inst getName]]
  $inst swapMaster [[ord::get_db] findMaster $cell]
  set_dont_touch [get_cells [$inst getName]]
}

# A root pad goes between the clock pin and the cell that it drives, at
# that cell's place
proc add_root_pad {clock index {cell {}}} {
  if {$cell eq {}} {
    set cell $::clock_pad_cell
  }
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set inst [first_buffer $clock]
  set first [lindex [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq $port_net ? $iterm : [continue]}}] 0]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_root_pad_${clock}_$index]
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_root_pad_${clock}_$index]
  unset_dont_touch [get_cells [$inst getName]]
  $first disconnect
  [$pad findITerm A] connect $port_net
  [$pad findITerm X] connect $net
  $first connect $net
  set_dont_touch [get_cells [list [$pad getName] [$inst getName]]]
}

proc remove_root_pad {clock} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set pad [first_buffer $clock]
  if {![string match clkbuf_root_pad_* [$pad getName]]} {
    error "clock: $clock has no root pad to take out"
  }
  set net [[$pad findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set names [lmap iterm $loads {[$iterm getInst] getName}]
  unset_dont_touch [get_cells [concat [list [$pad getName]] $names]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  set_dont_touch [get_cells $names]
}

# Groups: each clock starts from its fastest root. A clock that then
# arrives late at the slow corner has its groups aim below their median by
# that much, so that groups which carry delay cells give up one each; the
# others aim at the median as in the timing ECO.
foreach clock $clocks {
  if {[dict exists $clock_root_cells $clock]} {
    swap_root_cell [first_buffer $clock] [lindex [dict get $clock_root_cells $clock] 0]
  }
}
set shifts [dict create]
foreach clock $clocks {
  set late [lindex [reference_gaps $clock] 0]
  puts [format "clock: %s mean %+.3f ns against revision B at slow, before the group trim" $clock $late]
  if {$late > 0} {
    dict set shifts $clock [expr {-$late}]
  }
}
trim_groups $clock_pad_cell $clock_pad_step $shifts

# Root of each clock: the first buffer's cell and the root pads that bring
# the mean nearest revision B's at the worse corner, up to
# clock_root_pad_limit pads of clock_pad_cell or one of the stronger single
# pads, whose steps are smaller. Every candidate is timed on the tree as it
# stands.
foreach clock $clocks {
  set first [first_buffer $clock]
  set cells [list [[$first getMaster] getName]]
  if {[dict exists $clock_root_cells $clock]} {
    set cells [dict get $clock_root_cells $clock]
  }
  set best {}
  foreach cell $cells {
    swap_root_cell $first $cell
    for {set pads 0} {1} {incr pads} {
      set gaps [reference_gaps $clock]
      puts [format "clock: %s root %s with %d pads, %+.3f ns at slow and %+.3f ns at fast against revision B" \
        $clock $cell $pads {*}$gaps]
      if {$best eq {} || [worst_gap $gaps] < [worst_gap [lindex $best 2]]} {
        set best [list $cell $pads $gaps]
      }
      if {$pads == $clock_root_pad_limit} {
        break
      }
      add_root_pad $clock $pads
    }
    for {} {$pads > 0} {incr pads -1} {
      remove_root_pad $clock
    }
    foreach pad_cell $clock_root_single_pads {
      add_root_pad $clock 0 $pad_cell
      set gaps [reference_gaps $clock]
      puts [format "clock: %s root %s with a %s pad, %+.3f ns at slow and %+.3f ns at fast against revision B" \
        $clock $cell $pad_cell {*}$gaps]
      if {[worst_gap $gaps] < [worst_gap [lindex $best 2]]} {
        set best [list $cell 1 $gaps $pad_cell]
      }
      remove_root_pad $clock
    }
  }
  lassign $best cell pads gaps pad_cell
  swap_root_cell $first $cell
  for {set index 0} {$index < $pads} {incr index} {
    add_root_pad $clock $index $pad_cell
  }
  if {$pad_cell eq {}} {
    set pad_cell $clock_pad_cell
  }
  puts [format "clock: %s takes root %s with %d pads of %s, %+.3f ns at slow and %+.3f ns at fast against revision B" \
    $clock $cell $pads $pad_cell {*}$gaps]
}

# The constraints' own driving cells back on the clock ports, and the port
# budgets counted again on the new roots
read_constraints
source flow/rdm_uci/timer.tcl
detailed_placement

# The core's link reset synchronizer sits at core_rst_n's pin, 1.7 mm from
# fab_rst_n's, and fab_rst_n reaches its gate through a leaf of the port's
# reset tree. Sign-off counts the port's outside delay from the fabric
# clock's arrival at the registers on that path's one-period bound, where
# this timer counts it from the pin, so the repair does not see the path: the
# full-stream netlist's first layout read -0.055 ns in sign-off and +1.56 ns
# here. The gate now takes fab_rst_n from the tree's drive buffer, three
# buffer levels earlier, and the electrical repair below buffers the wire.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "round: net [$net getName] has no driver"
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
}

if {$::env(FAB_RESET_RELEASE) eq "sync"} {
  set block [ord::get_db_block]
  set gate [net_driver [[[$block findInst {u_link_reset_core.released$_DFF_PN0_}] findITerm RESET_B] getNet]]
  while {[string match sg13g2_buf_* [[$gate getMaster] getName]]} {
    set gate [net_driver [[$gate findITerm A] getNet]]
  }
  set port_buffer [lindex [net_loads [[$block findBTerm fab_rst_n] getNet]] 0]
  set tree_input [[$port_buffer findITerm X] getNet]
  set drive [$block findInst rstbuf_[$tree_input getName]_drive]
  if {$drive eq "NULL"} {
    error "round: fab_rst_n's reset tree has no drive buffer"
  }
  set tree_root [[$drive findITerm X] getNet]
  set moved 0
  set gate_kept [$gate isDoNotTouch]
  set root_kept [$tree_root isDoNotTouch]
  $gate setDoNotTouch 0
  $tree_root setDoNotTouch 0
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match rstbuf_[$tree_input getName]_* [[net_driver $net] getName]]} {
      set leaf_kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $tree_root
      $net setDoNotTouch $leaf_kept
      incr moved
    }
  }
  $gate setDoNotTouch $gate_kept
  $tree_root setDoNotTouch $root_kept
  if {$moved != 1} {
    error "round: the link reset gate [$gate getName] takes fab_rst_n's tree on $moved inputs, not one"
  }
  puts "round: [$gate getName] takes fab_rst_n from [$tree_root getName]"
}

# Electrical repair on the extracted wires at a small margin: the timing ECO
# repairs on the wires before its own reroute, and a net it rerouted after
# the recovery sized its driver down came out 1% over its capacitance limit
# (an input buffer of llr_tdata, run r41)
set round_cap_margin 5
set round_slew_margin 5
repair_log repair_design -cap_margin $round_cap_margin -slew_margin $round_slew_margin
