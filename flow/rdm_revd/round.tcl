# Revision D's moves ahead of the round's repair, on the extracted wires:
# revision C's buffers beside long x1 drivers, the clock regions and groups
# trimmed again, since the timing ECO's own reroute moved the regions apart
# by up to 0.1 ns, and the root pads.

source flow/rdm_revc/round_drivers.tcl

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
