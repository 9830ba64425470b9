# Clock insertion delay and skew of a routed DEF at one corner, in OpenROAD
#   CLOCK_CHECK_DEF=final.def CLOCK_CHECK_CORNER=slow|fast FLOW_DESIGN=rdm \
#   openroad -no_init -exit scripts/check_clock_limits.tcl

source scripts/check_clock_tree.tcl
set design $::env(FLOW_DESIGN)
set corner $::env(CLOCK_CHECK_CORNER)
source flow/$design/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $views $corner] || ![dict exists $extraction_corners $corner]} {
  error "corner $corner has no libraries or no extraction scale"
}
lassign [dict get $views $corner] cell_view macro_view

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/$cell_view.lib
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}
read_def $::env(CLOCK_CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

# Extraction as the flow's routed extraction makes it, without the platform's
# RC settings, which set every via to a tenth of the technology LEF's resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set stem [file rootname $::env(CLOCK_CHECK_DEF)]
set spef ${stem}_$corner.spef
write_spef $spef

# Corner's capacitance scale in the SPEF header
set scale [dict get $extraction_corners $corner]
set handle [open $spef r]
set text [read $handle]
close $handle
if {![regexp -indices {\*C_UNIT 1 PF} $text unit]} {
  error "no capacitance unit of 1 PF in $spef"
}
set handle [open $spef w]
puts -nonewline $handle [string replace $text {*}$unit "*C_UNIT $scale PF"]
close $handle
puts "clock check: $spef at $scale times the nominal capacitance"

# Timing sees the extracted wires only once they are read back
read_spef $spef

set file ${stem}_clock_$corner.rpt
set failures 0
dict for {clock figures} [report_clock_sinks $file] {
  lassign $figures latency skew
  set verdict pass
  if {$clock eq "core_clk" && ($latency > $clock_latency_limit || $skew > $clock_skew_limit)} {
    set verdict FAIL
    incr failures
  }
  puts [format "%s %s at %s: insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $verdict $clock $corner $latency $clock_latency_limit $skew $clock_skew_limit]
}
exit [expr {$failures > 0}]
