# Worst setup slack at the slow corner and worst hold slack at the fast
# corner of each path class of a routed layout on its own extraction, timed
# as the setup round times it, in the mode SIGNOFF_MODE names and at the core
# period that CORE_PERIOD_NS gives the constraints (8.695 ns unless set).
# CHECK_LAYOUT names the layout (LAYOUT.odb, LAYOUT_rc_slow.spef,
# LAYOUT_rc_fast.spef); GRADE_REPORT names the report. Each class line is
#   CHECK CORNER CLASS SLACK PATHS STARTPOINT ENDPOINT
# with SLACK in ns, or "none" where the class has no path in the mode, and
# each synchronizer line
#   settle slow CLOCK TIME FIRST_STAGES STARTPOINT ENDPOINT

source flow/lib/setup.tcl

set ::clock_tree_built 1
set layout $::env(CHECK_LAYOUT)
read_db $layout.odb
read_constraints
read_spef -corner slow ${layout}_rc_slow.spef
read_spef -corner fast ${layout}_rc_fast.spef
source flow/rdm_uci/timer.tcl

set block [ord::get_db_block]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set core_period [expr {[get_property [get_clocks core_clk] period]}]
set fab_period [expr {[get_property [get_clocks fab_clk] period]}]

# The SRAMs, the falling-edge launch registers in front of them and the
# launch gates that clock their inputs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 9} {
  error "grade timing: [llength $srams] SRAMs found, 9 expected"
}
set sram_cells [get_cells $srams]
set sram_names [dict create]
foreach name $srams {
  dict set sram_names $name 1
}

# Registers and clock gates of a clock on one edge or both, SRAMs left out
proc clock_cells {args} {
  set found {}
  foreach cell [all_registers {*}$args -cells] {
    if {![dict exists $::sram_names [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set core_cells [clock_cells -clock core_clk]
set fab_cells [clock_cells -clock fab_clk]
set launch_cells [clock_cells -fall_clock core_clk]
if {[llength $launch_cells] == 0} {
  error "grade timing: no falling-edge core_clk registers found"
}
set launch_d [get_pins -of_objects $launch_cells -filter "direction == input && lib_pin_name == D"]
set launch_gates [get_pins -hierarchical *.u_launch_gate.u_cell/GATE]
if {[llength $launch_gates] == 0} {
  error "grade timing: no launch gates found"
}
set sram_pins [get_pins -of_objects $sram_cells -filter "direction == input"]
puts [format "grade timing: %d SRAMs, %d core_clk and %d fab_clk registers and gates, %d on the falling edge, %d launch gates" \
  [llength $srams] [llength $core_cells] [llength $fab_cells] [llength $launch_cells] [llength $launch_gates]]

# Endpoints that belong to a class of their own, left out of "the rest"
set named_ends [dict create]
foreach pin [concat $launch_d $launch_gates $sram_pins] {
  dict set named_ends [get_full_name $pin] 1
}
foreach port [all_outputs] {
  dict set named_ends [get_full_name $port] 1
}

proc ports {pattern} {
  return [get_ports $pattern]
}

# Classes: name, find_timing_paths arguments, and whether named endpoints are left out
set classes [list \
  sram_read                 [list -from $sram_cells] 0 \
  half_into_launch_regs     [list -to $launch_d] 0 \
  half_into_launch_gates    [list -to $launch_gates] 0 \
  launch_regs_into_srams    [list -from $launch_cells -to $sram_cells] 0 \
  llr_in                    [list -from [ports {llr_tvalid llr_tdata[*] llr_tuser[*] llr_tlast}]] 0 \
  llr_out                   [list -to [ports llr_tready]] 0 \
  uci_in                    [list -from [ports uci_tready]] 0 \
  uci_out                   [list -to [ports {uci_tvalid uci_tdata[*] uci_tuser[*] uci_tlast}]] 0 \
  dec_in                    [list -from [ports {dec_rd_en dec_rd_addr[*] dec_release}]] 0 \
  dec_out                   [list -to [ports {dec_rd_sys[*] dec_rd_par1[*] dec_rd_par2[*] dec_ready}]] 0 \
  ahb_in                    [list -from [ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]] 0 \
  ahb_out                   [list -to [ports {hreadyout hrdata[*] hresp irq}]] 0 \
  scan_in                   [list -from [ports {scan_in[*]}]] 0 \
  scan_out                  [list -to [ports {scan_out[*]}]] 0 \
  core_rst_n                [list -from [ports core_rst_n]] 0 \
  fab_rst_n                 [list -from [ports fab_rst_n]] 0 \
  core_to_fab               [list -from $core_cells -to [get_clocks fab_clk]] 0 \
  fab_to_core               [list -from $fab_cells -to [get_clocks core_clk]] 0 \
  core_rest                 [list -from $core_cells -to [get_clocks core_clk]] 1 \
  fab_rest                  [list -from $fab_cells -to [get_clocks fab_clk]] 1 \
]

set report [open $::env(GRADE_REPORT) w]
puts $report [format "layout %s mode %s core_period %.3f fab_period %.3f" $layout $mode $core_period $fab_period]
foreach {check side corner} {setup max slow hold min fast} {
  foreach {name selection leave_named} $classes {
    set paths [find_timing_paths {*}$selection -path_delay $side -scenes $corner -sort_by_slack \
      -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set count 0
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      if {$leave_named && [dict exists $named_ends $end]} {
        continue
      }
      incr count
      set slack [get_property $path slack]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] $end]
      }
    }
    if {$worst eq ""} {
      puts $report [format "%s %s %s none %d" $check $corner $name $count]
    } else {
      puts $report [format "%s %s %s %.4f %d %s %s" $check $corner $name [lindex $worst 0] $count \
        [lindex $worst 1] [lindex $worst 2]]
    }
  }
  set all [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
  puts $report [format "%s %s all %.4f 1 %s %s" $check $corner [get_property $all slack] \
    [get_full_name [get_property $all startpoint]] [get_full_name [get_property $all endpoint]]]
}
# Settling time of the two-flop synchronizers at the slow corner: for each
# clock, the worst setup path out of a first stage (a register named meta)
# into a register's D (the second stage; the scan data input is left out), whose slack plus the constraints' setup uncertainty of that clock is the
# time that the first stage has to settle beyond its clock-to-output, with
# the wire, the second stage's setup, skew and derate counted
set setup_uncertainty [dict create core_clk 0.26 fab_clk 0.30]
foreach clock {core_clk fab_clk} {
  set firsts {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[regexp {\.meta\$_DFF} [get_full_name $cell]]} {
      lappend firsts $cell
    }
  }
  if {$firsts eq {}} {
    error "grade timing: no synchronizer first stage on $clock"
  }
  set worst ""
  foreach path [find_timing_paths -from $firsts -path_delay max -scenes slow -sort_by_slack \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[string match */D [get_full_name [get_property $path endpoint]]]} {
      set worst $path
      break
    }
  }
  if {$worst eq ""} {
    error "grade timing: no setup path out of $clock's synchronizers into a register's D"
  }
  set slack [get_property $worst slack]
  puts $report [format "settle slow %s %.4f %d %s %s" $clock [expr {$slack + [dict get $setup_uncertainty $clock]}] \
    [llength $firsts] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $report
puts "grade timing: wrote $::env(GRADE_REPORT)"
