# Typical-corner parasitics of a final layout, in OpenROAD
# The hand-off views extract the same way: the kit's one pattern set, the
# technology LEF's resistance for each cut, and at the typical corner the
# capacitance unscaled.

set design $::env(FIELD_DESIGN)
set spef $::env(FIELD_SPEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(FIELD_THREADS)
source flow/$design/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(FIELD_LAYOUT)/final.def

# Via resistance
set handle [open $platform/lef/sg13g2_tech.lef r]
set layer {}
set cut 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "via resistance: $layer $ohms ohm"
  }
}
close $handle

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef
