# Synthesis of the rdm block: gatesyn tools/synth.tcl FILES.. (settings from synth.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner; the SRAM view goes last because the first sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the library's wire-load model counts, which more
# than doubles the area of a large IHP block.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Cells left to later steps or never wanted
# Scan flops come in by swap after the floorplan and delay cells only through
# hold repair. Clock gates are the RTL's own sg13g2_slgcp_1 instances and,
# with SYNTH_CLOCK_GATING, the same cell inferred on enables. Latches and
# three-state drivers have no place in this design, so barring them turns an
# inferred one into an error.
# The pad library is never read, so no pad cell can be chosen.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_lgcp_1
  sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Register names, polarity and constant or equal registers are kept, so that
# the sign-off RTL comparison can pair every flop with its RTL register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set sources $argv
if {[info exists ::env(SYNTH_INCLUDE)] && $::env(SYNTH_INCLUDE) ne ""} {
  foreach folder $::env(SYNTH_INCLUDE) {
    read_rtl -include $folder
  }
}
# Bits of unpacked arrays are named as the sign-off RTL reader names them, so that
# its register-by-register comparison pairs them.
read_rtl -top $top -arrays bits {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates placed by the RTL stay, also those that are always enabled
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Clock gating of the enables that the RTL leaves
# The reset ports' delay limits count as exceptions on every path from them,
# and the gating then keeps a multiplexer on every enable behind those resets
# (38 bits gated on the ID copy instead of 663). They are dropped for synthesis
# alone, where the ports' input delays still time the resets.
# An enable shared by fewer than eight bits keeps its multiplexers. Each gate
# is a group of the clock tree of its own, with a leaf buffer and balancing
# delay cells, and at four to seven bits those cost more area than the
# multiplexers that the gate saves: with four bits, 199 gates of 4 to 7 bits
# took revision C's cell area 3,400 um2 over its bar. A set of up to 64 bits
# may share one gate.
set gating $::env(SYNTH_CLOCK_GATING)
if {$gating} {
  unset_path_exceptions -from [get_ports {core_rst_n fab_rst_n}]
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -max_bits 64 -not_behind_gates
}

synthesize -stages $out/stages
write_netlist $out/$top.v
if {$gating} {
  write_hints $out/hints
}

# Test enables of the inferred gates
# The synthesis ties them to 0, which would stop their registers' clocks in scan
# shift, so they are joined to scan_en as the RTL's gates are.
if {$gating} {
  set inferred [expr {[llength [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]] - [llength $clock_gates]}]
  set file [open $out/$top.v]
  set lines [split [read $file] "\n"]
  close $file
  set joined 0
  set inside 0
  set edited [list]
  foreach line $lines {
    if {[regexp {^\s*sg13g2_slgcp_1 clockgate\$_\d+ \($} $line]} {
      set inside 1
    } elseif {$inside && [regsub {^(\s*\.SCE\()[^()]*(\),?)$} $line {\1scan_en\2} line]} {
      incr joined
      set inside 0
    }
    lappend edited $line
  }
  if {$joined != $inferred} {
    error "joined the test enable of $joined inferred clock gates, but synthesis added $inferred"
  }
  set file [open $out/$top.v w]
  puts -nonewline $file [join $edited "\n"]
  close $file
  puts "clock gating: $inferred gates added, test enables joined to scan_en"
}

# Reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_memories > $out/synth_memories.txt

set counts [dict create all 0 buffer 0 tie 0 macro 0]
set areas [dict create all 0.0 buffer 0.0 tie 0.0 macro 0.0]
foreach cell [get_cells *] {
  set area [get_property $cell area]
  set kind all
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    set kind tie
  }
  dict incr counts all
  dict set areas all [expr {[dict get $areas all] + $area}]
  if {$kind ne "all"} {
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
}
set summary [open $out/synth_area.txt w]
set cells [dict get $counts all]
set area [dict get $areas all]
set plain_cells [expr {$cells - [dict get $counts buffer] - [dict get $counts tie] - [dict get $counts macro]}]
set plain_area [expr {$area - [dict get $areas buffer] - [dict get $areas tie] - [dict get $areas macro]}]
puts $summary [format "%-30s %8s %14s" "" cells "area (um2)"]
puts $summary [format "%-30s %8d %14.1f" "all instances" $cells $area]
puts $summary [format "%-30s %8d %14.1f" "SRAM macros" [dict get $counts macro] [dict get $areas macro]]
puts $summary [format "%-30s %8d %14.1f" "standard cells" [expr {$cells - [dict get $counts macro]}] [expr {$area - [dict get $areas macro]}]]
puts $summary [format "%-30s %8d %14.1f" "buffers" [dict get $counts buffer] [dict get $areas buffer]]
puts $summary [format "%-30s %8d %14.1f" "ties" [dict get $counts tie] [dict get $areas tie]]
puts $summary [format "%-30s %8d %14.1f" "cells without buffers and ties" $plain_cells $plain_area]
close $summary
