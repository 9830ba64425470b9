# Settings of revision D, the power and DONE_LOST copy built again in
# revision B's outline and pins. Every setting that this file leaves alone
# is revision A's: core, SRAM array, grid, scan, routing and repair.

source flow/rdm/setup.tcl

# Pins: every signal pin at the layer and rectangle of revision B's
# abstract, and the decoder port in revision B's order on the south edge
set pin_positions doc/pins_revB_lef.csv
set dec_pin_order doc/pins_revB.csv
set pin_windows {
  clock_core top    1719 1751 {core_clk core_rst_n}
  llr        top    3374 4284 {llr_*}
  uci        right   500 1050 {uci_*}
  dec        bottom 3374 4294 {dec_*}
  ahb        left    320 1030 {h* irq}
  test       left     40  290 {fab_clk fab_rst_n test_mode scan_en scan_in* scan_out*}
}
set revision_b_window {}
set pin_free_sides {}

# Revision B's decoder port budgets, 4.3 ns each way, in every stage
if {![info exists ::env(DEC_PORT_NS)]} {
  set ::env(DEC_PORT_NS) 4.3
}

# Decoder port output registers: beside the port's pins, in the rows along
# the south edge east of the array, so that the long wire falls on the
# full-cycle path from the banks' read data and not on the output pins
set dec_output_registers {u_dec_port.dec_rd_sys* u_dec_port.dec_rd_par1* u_dec_port.dec_rd_par2*}
set dec_output_span 360
set dec_output_rows 16
set dec_output_fill 0.55

# Spares, placed with the design from its global placement: release 1.3's
# kinds and numbers, 32 general clusters at the centres of the registers.
# The read-multiplexer set is split between the two halves of the hrdata
# registers when they spread wider than spare_split_spread um from their median.
set spare_plan flow/rdm_revd/spares.json
set spare_split_spread 50.0

# Clock gates whose registers span more than clock_copy_span get a copy
# for each group of their registers: one group a region, halved until none
# holds more than clock_copy_max registers
set clock_copy_span 600
set clock_copy_max 200
set clock_copy_min 4

# A clock leaf whose registers and driver span more than clock_leaf_span um
# gets a buffer among each group of its registers, as the tree's first
# level does, even where the registers fit on the root: three row reader
# gates that stand across an SRAM row from some of their registers drove
# them over about 1,100 um of wire round the row, and their clock pins
# reached 149 to 153 ps at the typical corner (run r44), over sign-off's
# 150 ps. The bound is the span above which a clock net goes on the upper
# layers (clock_wide_span).
set clock_leaf_span $clock_wide_span

# Reset synchronizers by the pin of their reset. The register file takes
# fab_rst_n from the port, whose buffer drives a reset tree of its own.
set reset_synchronizers {
  core_rst_n {u_core_reset u_link_reset_core}
  fab_rst_n {u_core_reset_fab}
}
set reset_port_trees {fab_rst_n}
if {![info exists ::env(FAB_RESET_RELEASE)]} {
  set ::env(FAB_RESET_RELEASE) sync
}

# The reset and scan enable trees' leaves on buf_1: they are static in
# functional operation, and at revision A's sizes their 2,123 buf_2 kept the
# cell area 4,000 um2 over revision A's (run r31)
set reset_level_cells {sg13g2_buf_1 70 sg13g2_buf_2 140 sg13g2_buf_4 180 sg13g2_buf_8 360 sg13g2_buf_16 1e9}
set scan_level_cells $reset_level_cells

# Delay cells for balancing, slowest first, with their step in ns at the
# slow corner on a single clock pin
set clock_pad_cells {
  sg13g2_dlygate4sd3_1 0.65
  sg13g2_dlygate4sd2_1 0.38
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2 0.10
}

# Timing ECO on the routed extraction with the corrected timer. After its
# repair, cells with slack beyond the margin are sized down: with release
# 1.10's collection logic the layout came to 1,010,454 um2, 668 over revision
# A's, and the recovery resized 2,186 cells to 1,003,980 um2 (run r38).
set eco_timer flow/rdm_uci/timer.tcl
set eco_setup_margin 0.66

# Setup repair after the tree and on the global routes aims at 0.4 ns on the
# estimates, where repair can still move cells. Bit collection's decision
# cone (the take of each cycle into the segment queue and the block's phase)
# reached the timing ECO up to 2.5 ns late on its routed wires, and the ECO,
# which can only size and buffer, spent up to 1,760 buffers closing it to its
# margin (1,015,050 um2, run r43).
set setup_margin 0.4
set eco_recover_percent 100

# Revision B's mean register clock arrivals, ns, which the round chooses
# each clock's root against. A top built for revision B counts its port
# budgets from those in B's timing models (core_clk 2.092, 1.346 and 0.923
# ns at the slow, typical and fast corners; fab_clk 1.300, 0.818 and 0.546).
# The round reads revision D on the flow's extraction, which is sign-off's,
# while the models rest on the router's own, which reads about 5% more
# capacitance on the nets, 8% on the clock nets and 15% on the trunk's wide
# wire (medians on run r45's first trial layout). The aims are B's routed
# layout read as the round reads D: its final DEF extracted by the flow,
# with the models' constraints and an ideal edge at the clock pins. Aimed
# at the models' figures, the round read D's core_clk at +0.008 ns and its
# models came out at +0.063 ns (first trial layout of run r45).
set clock_reference_means {
  core_clk {slow 2.070 fast 0.933}
  fab_clk  {slow 1.288 fast 0.543}
}

# Root candidates in the round: cells for core_clk's entry buffer, fastest
# first, and up to clock_root_pad_limit delay cells (clock_pad_cell)
# between a clock pin and its first buffer
set clock_root_cells {
  core_clk {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
}
set clock_root_pad_limit 2

# Single root pads stronger than clock_pad_cell, which drive the entry
# buffer sooner: a buf_8 pad steps fab_clk's mean by 0.10 ns at the slow
# corner where a buf_2 pad steps it by 0.15 ns, so fab_clk, whose entry cell
# is fixed, can come between two pads
set clock_root_single_pads {sg13g2_buf_8 sg13g2_buf_4}
