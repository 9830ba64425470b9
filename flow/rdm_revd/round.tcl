# Revision D's moves ahead of the round's repair, on the extracted wires:
# revision C's buffers beside long x1 drivers, the clock regions and groups
# trimmed again, since the timing ECO's own reroute moved the regions apart
# by up to 0.1 ns, and the root pads.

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
trim_groups $clock_pad_cell $clock_pad_step

# Root pads: delay cells between a clock pin and its first buffer, and the
# entry buffer's size, so that the mean register arrival with an ideal edge
# at the pin stays within 50 ps of revision B's at every corner (2.092 /
# 1.346 / 0.923 ns for core_clk and 1.300 / 0.818 / 0.546 ns for fab_clk in
# revision B's timing models). The cells follow from the routed tree's
# means before any pad. On this tree fab_clk is within 20 ps without one,
# and core_clk with a buf_8 entry was 69 ps early at the slow corner, a
# buf_2 pad made it 60 ps late and a buf_4 entry alone leaves it 38 ps late
# (run r36).
set clock_root_pads {}
set clock_entry_cell sg13g2_buf_4
foreach {clock cells} $clock_root_pads {
  set port_net [[$block findBTerm $clock] getNet]
  set index 0
  foreach cell $cells {
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1} {
      error "$clock drives [llength $loads] pins, not one buffer"
    }
    set first [lindex $loads 0]
    set inst [$first getInst]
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
    incr index
  }
  puts "clock: $clock padded at its root with [join $cells {, }]"
}
set entry [$block findInst clkbuf_entry]
unset_dont_touch [get_cells clkbuf_entry]
$entry swapMaster [[ord::get_db] findMaster $clock_entry_cell]
set_dont_touch [get_cells clkbuf_entry]
puts "clock: core_clk's entry buffer is a $clock_entry_cell"
detailed_placement

# Electrical repair on the extracted wires at a small margin: the timing ECO
# repairs on the wires before its own reroute, and a net it rerouted after
# the recovery sized its driver down came out 1% over its capacitance limit
# (an input buffer of llr_tdata, run r41)
set round_cap_margin 5
set round_slew_margin 5
repair_log repair_design -cap_margin $round_cap_margin -slew_margin $round_slew_margin
