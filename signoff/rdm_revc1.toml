# Crossfield-RDM sign-off configuration, revision C1: release 1.6's register
# change put into release 1.5's revision C in metal alone
include = ["signoff/rdm.limits.toml", "signoff/rdm_revc.limits.toml", "signoff/rdm.common.toml", "signoff/rdm.fab_reset.toml"]
design = "designs/rdm_revc1.json"

# The C1 copy's synthesis and the change's final layout; revision C's final
# layout is where it starts
[vars]
layout = "build/revc1/final/final"
start = "build/revc/final/final"

[files]
synth = "build/revc1/synth/rdm.v"

# Timing modes: one SDC, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

# Pin order handed to the top level: revision C's, against the one that make
# views-revC1 builds
[[rebuilt]]
committed = "doc/pins_revC.csv"
built = "build/views/revC1/pins_revC1.csv"

# A change in metal alone: every cell and filler where it was, and the masks
# from Via3 up as they were. The new wiring runs on Metal1 to Metal3; nets
# that only gain a load keep their wires above Metal3 and gain a branch below.
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_hrdata_sdfrbpq_1_0", "spare_hrdata_sdfrbpq_1_1"]
reason = "the two spare flip-flops that become DONE_LOST and IRQ_ENABLE[8] join the free-running fab_clk leaf clk_fab_clk_registers_L1_8 as the clock tree's only new sinks; its buffers, places and other sinks stay"

# Only the nets that the change touches have new wiring: the 37 nets that
# the change connects or whose pins move, the net that it removes, and the 15
# tie nets cut from the used spares
[[goal]]
figure = "nets_rerouted"
max = 53

# Symbols back to back with full ACK and RI vectors, as in release 1.3
[[goal]]
figure = "bench_uci_burst_cycles"
max = 8200
