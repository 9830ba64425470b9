# Parasitics of a routed DEF at the slow and fast corners, in OpenROAD

set design $::env(FLOW_DESIGN)
set stem $::env(EXTRACT_STEM)
source flow/$design/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $stem.def

# One model of the kit's rules, with the technology LEF's resistance for each cut
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${stem}_rc_nominal.spef

# Corners differ only in the capacitance unit of the header
set source [open ${stem}_rc_nominal.spef r]
set text [read $source]
close $source
if {![regexp -indices {\*C_UNIT 1 PF} $text unit]} {
  error "no capacitance unit of 1 PF in ${stem}_rc_nominal.spef"
}
foreach {corner scale} $extraction_corners {
  set spef [open ${stem}_rc_$corner.spef w]
  puts -nonewline $spef [string replace $text {*}$unit "*C_UNIT $scale PF"]
  close $spef
  puts "extract: ${stem}_rc_$corner.spef at $scale times the nominal capacitance"
}
file delete ${stem}_rc_nominal.spef
