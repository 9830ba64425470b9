# Abstract and netlist of the final layout

set design $::env(VIEW_DESIGN)
set out $::env(VIEW_OUT)
set_thread_count $::env(VIEW_THREADS)

read_db $::env(VIEW_LAYOUT)/final.odb

write_abstract_lef $out/$design.lef
write_verilog $out/$design.v
