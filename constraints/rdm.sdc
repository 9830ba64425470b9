# Crossfield-RDM block constraints, functional and scan-shift modes

# Mode and revision
# Sign-off names the mode; the layout flow reads the functional one. The
# decoder port budget is 3.5 ns in revisions A and C and 4.3 ns in revisions
# B and D. The functional core_clk period is 8.695 ns (115 MHz) unless the
# mode sets CORE_PERIOD_NS: revision D's 122.88 MHz grade sets 8.138 ns.
# Revision D sets FAB_RESET_RELEASE to sync: its register file takes
# fab_rst_n straight from the port.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {[info exists ::env(DEC_PORT_NS)]} {
  set dec_port_ns $::env(DEC_PORT_NS)
} else {
  set dec_port_ns 3.5
}
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set func_core_period $::env(CORE_PERIOD_NS)
} else {
  set func_core_period 8.695
}
if {[info exists ::env(FAB_RESET_RELEASE)] && $::env(FAB_RESET_RELEASE) eq "sync"} {
  set fab_reset_sync 1
} else {
  set fab_reset_sync 0
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set fab_period 40.0
} else {
  set core_period $func_core_period
  set fab_period 10.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]  ;# static through the scan session
  set_case_analysis 1 [get_ports scan_en]    ;# enable held for shift
  # The tester holds both resets inactive while it shifts, so the reset
  # bypass that test_mode opens carries no transition in this mode.
  set_case_analysis 1 [get_ports core_rst_n] ;# held inactive in shift
  set_case_analysis 1 [get_ports fab_rst_n]  ;# held inactive in shift
} else {
  # Capture runs at functional speed and is timed here too.
  set_case_analysis 0 [get_ports test_mode]  ;# low in functional operation
  set_case_analysis 0 [get_ports scan_en]    ;# functional operation and capture
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

set core_half [expr {$core_period / 2.0}]
set fab_half [expr {$fab_period / 2.0}]
if {$mode eq "shift"} {
  set llr_in $core_half
  set llr_out $core_half
  set uci_in $core_half
  set uci_out $core_half
  set dec_in $core_half
  set dec_out $core_half
  set ahb_in $fab_half
  set ahb_out $fab_half
} else {
  set llr_in 3.5
  set llr_out 3.9
  set uci_in 3.9
  set uci_out 3.9
  set dec_in $dec_port_ns
  set dec_out $dec_port_ns
  set ahb_in 4.5
  set ahb_out 4.5
}

# LLR stream, east end of the north edge in every revision
set llr_inputs [get_ports {llr_tvalid llr_tdata[*] llr_tuser[*] llr_tlast}]
set_input_delay {*}$core -max $llr_in $llr_inputs
set_input_delay {*}$core -min 0.0 $llr_inputs
set_output_delay {*}$core -max $llr_out [get_ports llr_tready]
set_output_delay {*}$core -min 0.0 [get_ports llr_tready]

# ACK/RI stream, east edge in revisions A and B, west end of the north edge in C
set_input_delay {*}$core -max $uci_in [get_ports uci_tready]
set_input_delay {*}$core -min 0.0 [get_ports uci_tready]
set uci_outputs [get_ports {uci_tvalid uci_tdata[*] uci_tuser[*] uci_tlast}]
set_output_delay {*}$core -max $uci_out $uci_outputs
set_output_delay {*}$core -min 0.0 $uci_outputs

# Decoder read port, south edge in A (west third) and B (east third), east edge in C
set dec_inputs [get_ports {dec_rd_en dec_rd_addr[*] dec_release}]
set_input_delay {*}$core -max $dec_in $dec_inputs
set_input_delay {*}$core -min 0.0 $dec_inputs
set dec_outputs [get_ports {dec_rd_sys[*] dec_rd_par1[*] dec_rd_par2[*] dec_ready}]
set_output_delay {*}$core -max $dec_out $dec_outputs
set_output_delay {*}$core -min 0.0 $dec_outputs

# AHB-Lite slave and interrupt, west edge in every revision
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max $ahb_in $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_output_delay {*}$fabric -max $ahb_out $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Test and scan ports
set_input_delay {*}$core -max $core_half [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]

# Each chain stays in one domain, and the last chain holds the fabric's registers.
# A chain that begins with falling-edge SRAM input registers samples its scan
# input half a period after the rising edge, so its scan data is launched from
# the falling edge; a chain that ends on one is read from that edge. Either
# way the half-period port budget meets a whole period inside the block.
set fabric_chains {7}
set falling [list]
foreach cell [all_registers -fall_clock core_clk -cells] {
  lappend falling [get_full_name $cell]
}
for {set chain 0} {$chain < 8} {incr chain} {
  if {$chain in $fabric_chains} {
    set launch $fabric
    set half $fab_half
  } else {
    set launch $core
    set half $core_half
  }
  set scan_in [get_ports "scan_in\[$chain\]"]
  set scan_out [get_ports "scan_out\[$chain\]"]
  set in_edge {}
  foreach cell [get_fanout -from $scan_in -endpoints_only -only_cells] {
    if {[get_full_name $cell] in $falling} {
      set in_edge -clock_fall
    }
  }
  set out_edge {}
  foreach cell [get_fanin -to $scan_out -startpoints_only -only_cells] {
    if {[get_full_name $cell] in $falling} {
      set out_edge -clock_fall
    }
  }
  set_input_delay {*}$launch {*}$in_edge -max $half $scan_in
  set_input_delay {*}$launch {*}$in_edge -min 0.0 $scan_in
  set_output_delay {*}$launch {*}$out_edge -max $half $scan_out
  set_output_delay {*}$launch {*}$out_edge -min 0.0 $scan_out
}

# Resets
# The raw reset ports count from their clock's edge, not from the mean
# arrival at the registers. Their max delay below ignores clock latency, so
# an input delay taken from the mean arrival would charge the tree's
# latency to the port. The core reset's budget is a time, as the other
# ports' are: half the 115 MHz period, 4.3475 ns (published as 4.35 ns), at
# either grade. In shift it is half the shift period, held by case analysis.
if {$mode eq "shift"} {
  set core_rst_in $core_half
} else {
  set core_rst_in 4.3475
}
set_input_delay -clock core_clk -max $core_rst_in [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports core_rst_n]
if {$fab_reset_sync} {
  # AHB-Lite releases HRESETn on an HCLK edge. The register file takes
  # fab_rst_n as it comes, so its recovery and removal are timed: the
  # release comes at most half the fabric period after the clock's edge at
  # the pin, as the other reset's, and no earlier than the mean arrival at
  # the registers, as the AHB inputs' hold is counted.
  set_input_delay -clock fab_clk -max $fab_half [get_ports fab_rst_n]
  set_input_delay {*}$fabric -min 0.0 [get_ports fab_rst_n]
} else {
  set_input_delay -clock fab_clk -max $fab_half [get_ports fab_rst_n]
  set_input_delay -clock fab_clk -min 0.0 [get_ports fab_rst_n]
}
if {$mode ne "shift"} {
  # Both resets assert asynchronously and are released through a two-flop
  # reset synchronizer in each domain. The raw port is bounded to one period
  # of its clock, outside delay included, and has no removal check. The
  # bound follows the core period at either grade. Where the fabric reset
  # is released on a fab_clk edge, only its way into the core's link reset
  # synchronizer is bounded so.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] ;# asynchronous reset
  set_false_path -hold -from [get_ports core_rst_n]                              ;# asynchronous reset
  if {$fab_reset_sync} {
    set_max_delay -ignore_clock_latency $fab_period -from [get_ports fab_rst_n] -to [get_clocks core_clk] ;# asynchronous to core_clk
    set_false_path -hold -from [get_ports fab_rst_n] -to [get_clocks core_clk]                              ;# asynchronous to core_clk
  } else {
    set_max_delay -ignore_clock_latency $fab_period -from [get_ports fab_rst_n]    ;# asynchronous reset
    set_false_path -hold -from [get_ports fab_rst_n]                               ;# asynchronous reset
  }
}

# Crossings between core_clk and fab_clk
# Every crossing is a four-phase handshake through a two-flop synchronizer,
# with its data held stable from before the request until the acknowledge.
# Each path is bounded to the shorter period, so that the data settle before
# the request leaves the synchronizer, and has no hold check. At either grade
# core_clk's period is the shorter one.
set crossing_max [expr {min($core_period, $fab_period)}]
set_max_delay -ignore_clock_latency $crossing_max -from [get_clocks core_clk] -to [get_clocks fab_clk] ;# handshake, core to fabric
set_max_delay -ignore_clock_latency $crossing_max -from [get_clocks fab_clk] -to [get_clocks core_clk] ;# handshake, fabric to core
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk] ;# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk] ;# asynchronous clocks, bounded above
