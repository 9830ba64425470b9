# Parasitics and timing view of one corner

source flow/$::env(VIEW_DESIGN)/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set_thread_count $::env(VIEW_THREADS)

# Libraries by corner
# A session loads one corner alone. With two loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.
set corners {
  slow {cells slow_1p08V_125C sram slow_1p08V_125C}
  typ  {cells typ_1p20V_25C   sram typ_1p20V_25C}
  fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}
}
dict with corners $corner {}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro $macro_cells {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram.lib
}
read_db $::env(VIEW_LAYOUT)/final.odb

# Parasitics
# The kit has one OpenRCX pattern set for this stack, which the flow and
# sign-off extract every corner with. Its min, nom and max sets derived for
# another extractor read 2.7 times the wire capacitance here, so they are not used.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# Constraints without driving cells, which would otherwise be counted into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Clock arrival that the port budgets count from
set reference {}
foreach clock {core_clk fab_clk} {
  lappend reference [format "%s %.3f ns" $clock [mean_clock_arrival $clock]]
}
report_clock_latency > $out/${design}_$corner.latency.rpt

# The view carries that reference in its library comment, for the top level
set lib $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib
set handle [open $lib r]
set text [read $handle]
close $handle
set comment "port budgets count from the mean clock arrival at the registers: [join $reference {, }]"
if {[regsub {comment : "";} $text "comment : \"$comment\";" text] != 1} {
  error "no empty library comment in $lib"
}
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
