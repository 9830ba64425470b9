# Settings of revision C, the block in a 2:1 outline. Every setting that
# this file leaves alone is revision A's.

source flow/rdm/setup.tcl

# Floorplan: 398 rows of 3.78 um by 6321 sites of 0.48 um, a 3,034.08 x 1,504.44 um
# core in a 3,054.24 x 1,527.12 um die, exactly 2:1. Revision A's 1.010 mm2 of
# standard cells with spares and the 1.351 mm2 of SRAM fill 51.7% of it.
set core_rows 398
set core_sites 6321
set die_aspect 2.0

# SRAM arrangement: rows as in revision A, the store row north with its
# pins down and the bank rows facing the lower channel. Columns 40 um apart
# with ends of 300 um; the lower channel keeps revision A's 277 um, and the
# band under the store takes the rest of the height (621 um). The other
# arrangement tried, flow/rdm_revc/columns.tcl, is read in its place with
# REVC_ARRANGEMENT=columns.
set macro_columns {300.32 1124.80 1949.28}
set macro_rows {
  store 1296.54 R0 {u_store0 u_store1 u_store2}
  bank1  483.84 R0 {u_bank_s0 u_bank_p0 u_bank_q0}
  bank2   15.12 MX {u_bank_s1 u_bank_p1 u_bank_q1}
}
set pin_windows {
  clock_core top    1090 1120 {core_clk core_rst_n}
  llr        top    2745 3025 {llr_*}
  uci        top      10  290 {uci_*}
  dec        right   120  560 {dec_*}
  ahb        left    520 1400 {h* irq}
  test       left     40  480 {fab_clk fab_rst_n test_mode scan_en scan_in* scan_out*}
}

# The decoder port keeps revision A's pin order, south to north
set dec_pin_order doc/pins_revA.csv

# Since release 1.5 every pin stays where release 1.4 placed it in the
# windows above: the floorplan reads each pin's layer and rectangle from
# the table of release 1.4's abstract
set pin_positions doc/pins_revC_lef.csv

# Keep-outs: the gaps between columns beside every SRAM, and the strips
# between the array and the north or south edge where an SRAM lies closer
# than a cell row can be reached. No revision B window: the south edge
# carries no pin.
set edge_keepout 20.0
set revision_b_window {}
set pin_free_sides {bottom}

# Spares, placed with the design from its global placement: release 1.3's
# kinds and numbers, 32 general clusters at the centres of the registers
set spare_plan flow/rdm_revc/spares.json

# Clock gates whose registers span more than clock_copy_span get a copy
# for each group of their registers: one group a region, halved until none
# holds more than clock_copy_max registers. The gate keeps the largest group
# and any group under clock_copy_min registers.
set clock_copy_span 600
set clock_copy_max 200
set clock_copy_min 4

# Delay cells that bring early groups and an SRAM branch's ungated pins
# level with the latest, slowest first, each with its step in ns at the slow
# corner on a single clock pin (Liberty tables at 0.1 ns input slew and about
# 20 fF). A delay cell gives three to four times a buf_2's delay for its
# area, so the groups behind small gates are balanced with few cells.
set clock_pad_cells {
  sg13g2_dlygate4sd3_1 0.65
  sg13g2_dlygate4sd2_1 0.38
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2 0.10
}

# Timing ECO on the routed extraction with the corrected timer, which reads
# sign-off's slack within 12 ps on the same wires; the detailed route of the
# changed nets moved sign-off's slack by up to 0.06 ns more (run r17)
set eco_timer flow/rdm_uci/timer.tcl
set eco_setup_margin 0.66

# Trial arrangement
if {[info exists ::env(REVC_ARRANGEMENT)] && $::env(REVC_ARRANGEMENT) ne "rows"} {
  source flow/rdm_revc/$::env(REVC_ARRANGEMENT).tcl
}
