# Constraints of one mode, resolved on the final layout

source flow/$::env(VIEW_DESIGN)/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design $::env(VIEW_DESIGN)
set mode $::env(SIGNOFF_MODE)
set out $::env(VIEW_OUT)
set_thread_count $::env(VIEW_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macro_cells {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(VIEW_LAYOUT)/final.odb

# The port delays refer to a register clock pin chosen by its arrival, so
# the extracted wires are read first
read_spef $out/${design}_slow.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -digits 4 $out/${design}_$mode.sdc
